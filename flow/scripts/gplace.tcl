# Genkwa-ITP global placement

source flow/scripts/common.tcl
open_stage 5_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the fill stage at the foot of the corridor
# Every height between the fill pins gives the fill stage the same wire length, so it is placed here by
# bit, each flop with its output inverter, in columns that follow the order of the fill_out pins.
set pin_xs {}
foreach bterm [$block getBTerms] {
    if {![string match fill_out* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set corridor_lx [expr {[$core xMin] + ([tcl::mathfunc::min {*}$pin_xs] - [$core xMin]) / $site_width * $site_width}]
set corridor_ux [expr {[tcl::mathfunc::max {*}$pin_xs]}]
set macro_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]
set foot_top [expr {[$core yMin] + ($macro_bottom - 2 * $dbu - [$core yMin]) / $row_height * $row_height}]

set bits {}
foreach cell [get_cells -filter "ref_name =~ SDFH*" u_fill_stage/*] {
    set flop [sta::sta_to_db_inst $cell]
    set index [expr {[regexp {(\d+)\\?\]} [$flop getName] -> bit] ? $bit : 288}]
    set inverter ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set inverter [$iterm getInst]
        }
    }
    lappend bits [list $index $flop $inverter]
}
set bits [lsort -integer -index 0 $bits]
set pair_width [expr {[[[lindex $bits 0 1] getMaster] getWidth] + [[[lindex $bits 0 2] getMaster] getWidth]}]
set columns [expr {($corridor_ux - $corridor_lx) / $pair_width}]
set rows [expr {int(ceil(double([llength $bits]) / $columns))}]
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at [expr {$y / 1000.0}] um"
}
set fixed {}
set index 0
foreach entry $bits {
    lassign $entry bit flop inverter
    set column [expr {$index / $rows}]
    set y [expr {$foot_top - ($index % $rows + 1) * $row_height}]
    set x [expr {$corridor_lx + $column * $pair_width}]
    foreach inst [list $flop $inverter] {
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend fixed $inst
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr index
}
foreach cell [get_cells -filter "ref_name =~ ICG*" u_fill_stage/*] {
    set gate [sta::sta_to_db_inst $cell]
    set y [expr {$foot_top - ($rows + 1) * $row_height}]
    $gate setOrient [row_orient $y]
    $gate setLocation [expr {($corridor_lx + $corridor_ux) / 2 / $site_width * $site_width}] $y
    $gate setPlacementStatus FIRM
    lappend fixed $gate
}
puts [format "gplace: fill stage of %d bits in %d columns of %d rows below %.3f um" \
    [llength $bits] [expr {int($columns)}] $rows [expr {double($foot_top) / $dbu}]]

# Signals on M2 to M7 and clocks on M4 to M7, as the platform routes them; M1 holds the cell pins and rails
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold the high-fanout nets, which get designed trees once the cells are placed
source flow/scripts/fanout_tree.tcl
hold_fanout_nets 32

# Spread the cells over the free rows at a little above their mean density
# The compact's strip is filled far more densely, so its density and padding come from the setting.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
set padding [expr {[info exists ::env(PLACE_PADDING)] ? $::env(PLACE_PADDING) : {1 1}}]
global_placement -timing_driven -density $density -pad_left [lindex $padding 0] -pad_right [lindex $padding 1]

# The held nets take their trees in the placement stage; spare flops join scan_en before that.
release_fanout_nets

# Let the legalizer move the fill stage again
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

save_stage 6_gplace
