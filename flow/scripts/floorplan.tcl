# Genkwa-ITP floorplan

source flow/scripts/common.tcl
suppress_message PPL 70
set read_lefs 1
source flow/scripts/libraries.tcl
puts "floorplan: reading $build_dir/1_synth.v"
read_verilog $build_dir/1_synth.v
link_design genkwa_itp
read_constraints $flow_sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Measure the netlist as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        incr macro_count
        continue
    }
    if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> strength vt]} {
        set master [$db findMaster SDFH${strength}_ASAP7_75t_$vt]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set buffers 0
set ties 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    if {[regexp {^TIE} $name]} { incr ties }
}
puts [format "floorplan: %d cells (%d buffers, %d ties, %d macros), %.1f um2 with %d scan flops, macros %.1f um2" \
    [llength [$block getInsts]] $buffers $ties $macro_count $cell_area $flop_count $macro_area]

# Size the core
# Spares take 4% of the cell area so that the 3% floor still holds after the tree and hold repair.
set utilization 0.48
set aspect 1.6
set spare_fraction 0.04
set row_height 0.27
set site_width 0.054
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [master_area $tap_master]
set tap_distance 25.0
set grid_step 2.16
set margin 2.16

# Rows get a tap every tap distance and an end cap at each end.
set core_area [expr {($cell_area / (1 - $spare_fraction) + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set width [expr {sqrt($aspect * $core_area)}]
    set height [expr {$core_area / $width}]
    set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
    set core_area [expr {($cell_area / (1 - $spare_fraction) + $taps * $tap_area + $macro_area) / $utilization}]
}

# The height is a whole number of 2.16 um steps (8 rows, which keeps the macro pins on M4 tracks), and the
# width the nearest multiple of 0.432 um (whole sites and M5 tracks) at the aspect ratio, taking the
# first height whose core is large enough.
set height [expr {floor(sqrt($core_area / $aspect) / $grid_step) * $grid_step}]
while 1 {
    set width [expr {round($aspect * $height / 0.432) * 0.432}]
    if {$width * $height >= $core_area} break
    set height [expr {$height + $grid_step}]
}

# A derivative outline is given whole, on the same grid
if {[info exists ::env(CORE_WIDTH)]} {
    set width $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
    if {abs($width / 0.432 - round($width / 0.432)) > 1e-6 || abs($height / $grid_step - round($height / $grid_step)) > 1e-6} {
        error "core $width x $height um is not whole sites by whole 2.16 um steps"
    }
    set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
}
set planned [expr {($cell_area / (1 - $spare_fraction) + $taps * $tap_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.2f x %.2f um (ratio %.3f), planned utilization %.1f%% with %.0f taps" \
    $width $height [expr {$width / $height}] [expr {100 * $planned}] $taps]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $width}]
set core_uy [expr {$margin + $height}]

# Find the macros
# A way A macro returns the tag and two slots (114 live read bits), a way B macro two slots (100).
# The two macros of one way share their write enable.
proc live_nets {inst pattern} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

set macro_master [$db findMaster fakeram_256x128]
set pairs {}
foreach bank {0 1} {
    set a_macros {}
    set b_macros {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $macro_master} continue
        if {![string match "*u_bank${bank}/*" [$inst getName]]} continue
        set live [llength [live_nets $inst rd_out*]]
        switch $live {
            114 { lappend a_macros $inst }
            100 { lappend b_macros $inst }
            default { error "[$inst getName] has $live live read bits, expected 114 or 100" }
        }
    }
    if {[llength $a_macros] != 2 || [llength $b_macros] != 2} {
        error "bank $bank: found [llength $a_macros] way A and [llength $b_macros] way B macros"
    }
    set a_macros [lsort -dictionary -index 0 [lmap inst $a_macros {list [$inst getName] $inst}]]
    foreach a [lmap entry $a_macros {lindex $entry 1}] {
        set enable [[$a findITerm we_in] getNet]
        set partner ""
        foreach b $b_macros {
            if {[[$b findITerm we_in] getNet] eq $enable} {
                set partner $b
            }
        }
        if {$partner eq ""} {
            error "no way B macro shares the write enable of [$a getName]"
        }
        dict lappend pairs $bank [list $a $partner]
    }
}

# Size the pin channels
# Each channel carries the live nets of its two macros south on M3, M5 and M7, and half of those tracks are
# planned for them so that the rest is left to the grid, the clock and the hold buffers at the SRAM inputs.
# A derivative sets the share from the released block's routed channels (CHANNEL_TRACK_USE).
set track_usage [expr {[info exists ::env(CHANNEL_TRACK_USE)] ? $::env(CHANNEL_TRACK_USE) : 0.5}]
set channel_nets 0
dict for {bank bank_pairs} $pairs {
    foreach pair $bank_pairs {
        set nets [lsort -unique [concat [live_nets [lindex $pair 0] *] [live_nets [lindex $pair 1] *]]]
        set channel_nets [expr {max($channel_nets, [llength $nets])}]
    }
}
set channel_tracks [expr {$track_usage * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set channel_width [expr {ceil($channel_nets / $channel_tracks / $site_width) * $site_width}]

# Size the fill corridor
# The fill bus runs north on M5 and M7 with the same track budget.
set fill_pins [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match fill_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set corridor_tracks [expr {0.5 * (1 / 0.048 + 1 / 0.064)}]
set corridor_width [expr {ceil([llength $fill_pins] / $corridor_tracks / $site_width) * $site_width}]

# The compact outline has no room for the corridor, so the fill bus crosses over the two macros beside
# the bank boundary on M5 and M7, which the macros leave free.
set compact [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "compact"}]
if {$compact} {
    set corridor_width 0.0
}
puts [format "floorplan: pin channel %d nets, %.3f um; corridor %d nets, %.3f um" \
    $channel_nets $channel_width [llength $fill_pins] $corridor_width]

# Place the macro row
# Bank 0 fills the row west of the corridor and bank 1 east of it. In each way the A macro is mirrored so
# that its pins face those of the B macro across the channel, and the ways of a bank stand back to back.
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_y [expr {$core_uy - $macro_height}]
set center [expr {$core_lx + round(($width / 2 - $corridor_width / 2) / $site_width) * $site_width}]
set bank_width [expr {4 * $macro_width + 2 * $channel_width}]
set corridor_lx $center
set corridor_ux [expr {$corridor_lx + $corridor_width}]
set bank_x [dict create 0 [expr {$corridor_lx - $bank_width}] 1 $corridor_ux]
set channels {}
dict for {bank bank_pairs} $pairs {
    set x [dict get $bank_x $bank]
    foreach pair $bank_pairs {
        lassign $pair a b
        place_macro -macro_name [$a getName] -location [list $x $macro_y] -orientation MY
        set channel_lx [expr {$x + $macro_width}]
        lappend channels [list $channel_lx [expr {$channel_lx + $channel_width}]]
        set x [expr {$channel_lx + $channel_width}]
        place_macro -macro_name [$b getName] -location [list $x $macro_y] -orientation R0
        set x [expr {$x + $macro_width}]
        puts [format "floorplan: bank %d way A %s MY, way B %s R0, channel %.3f to %.3f" \
            $bank [$a getName] [$b getName] $channel_lx [expr {$channel_lx + $channel_width}]]
    }
}
check_macros

# Keep logic out of the channels and the corridor
# The soft blockages leave room for buffers there while global placement keeps the other cells out.
set spans $channels
if {!$compact} {
    lappend spans [list $corridor_lx $corridor_ux]
}
foreach span $spans {
    lassign $span lx ux
    create_blockage -region [list $lx $macro_y $ux $core_uy] -soft
}

# Spread a list of ports evenly over one die edge, on tracks, cycling through the given layers.
proc spread_pins {names side low high layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set along [expr {$low + ($index + 0.5) * $step}]
        if {$side in {west east}} {
            set tracks [$grid getGridY]
        } else {
            set tracks [$grid getGridX]
        }
        set first [microns [lindex $tracks 0]]
        set pitch [expr {[microns [lindex $tracks 1]] - $first}]
        set along [expr {$first + round(($along - $first) / $pitch) * $pitch}]
        set width [microns [[$tech findLayer $layer] getWidth]]
        switch $side {
            west  { set location [list [microns [$die xMin]] $along]; set size [list 0.096 $width] }
            east  { set location [list [microns [$die xMax]] $along]; set size [list 0.096 $width] }
            south { set location [list $along [microns [$die yMin]]]; set size [list $width 0.096] }
            north { set location [list $along [microns [$die yMax]]]; set size [list $width 0.096] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Ports of one interface in order: each port's inputs, then its outputs
proc interface_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        regexp {^([a-z]+\d?)} $name -> group
        lappend names [list $group [expr {[$bterm getIoType] eq "INPUT" ? 0 : 1}] $name]
    }
    set names [lsort -dictionary -index 2 $names]
    set names [lsort -integer -index 1 $names]
    set names [lsort -index 0 $names]
    return [lmap entry $names {lindex $entry 2}]
}

# Place the ports
# Fetch on the west and resolution on the east, both below the macro row, port 0 above port 1.
set strip_top [expr {$macro_y - 2.0}]
set strip_bottom [expr {$core_ly + 2.0}]
spread_pins [interface_ports lookup*] west $strip_top $strip_bottom {M4}
spread_pins [interface_ports resolve*] east $strip_top $strip_bottom {M4}

# Fill output in the corridor, on alternate M5 and M7 tracks
# The compact's fill output stands over the two macros of the crossing.
set fill_lx $corridor_lx
set fill_ux $corridor_ux
if {$compact} {
    set fill_lx [expr {$corridor_lx - $macro_width}]
    set fill_ux [expr {$corridor_ux + $macro_width}]
}
spread_pins $fill_pins north [expr {$fill_lx + 0.2}] [expr {$fill_ux - 0.2}] {M5 M7}
puts [format "floorplan: %d fill outputs over %.3f to %.3f um" [llength $fill_pins] $fill_lx $fill_ux]

# South edge: clocks and resets beside the fill input under the corridor, then the AHB-Lite slave.
set fill_inputs [interface_ports fill_in*]
set fill_span [expr {[llength $fill_inputs] * 2 * 0.048}]
set fill_lx [expr {($corridor_lx + $corridor_ux - $fill_span) / 2}]
set fill_ux [expr {$fill_lx + $fill_span}]
spread_pins $fill_inputs south $fill_lx $fill_ux {M5}
spread_pins {scan_mode scan_en core_rst_n core_clk} south [expr {$fill_lx - 2.0}] [expr {$fill_lx - 0.2}] {M5}
spread_pins {fabric_clk fabric_rst_n} south [expr {$fill_ux + 0.2}] [expr {$fill_ux + 1.0}] {M5}
set ahb_ports [interface_ports ahb_*]
spread_pins $ahb_ports south [expr {$fill_ux + 1.2}] [expr {$fill_ux + 1.2 + [llength $ahb_ports] * 4 * 0.048}] {M5}

# Scan chains on M7 along the south edge, each chain's pair below its strip of the core.
set chains 16
set scan_ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_ports south [expr {$core_lx + 1.0}] [expr {$core_ux - 1.0}] {M7}

# Every port must now be placed
set unplaced [lmap bterm [$block getBTerms] {
    expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

save_stage 2_floorplan
