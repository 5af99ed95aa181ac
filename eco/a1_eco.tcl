# Genkwa-ITP revision A1 on the routed A0 block

source flow/scripts/common.tcl
source flow/scripts/eco_route.tcl
source eco/a1_wires.tcl
set a0_db [expr {[info exists ::env(A0_DB)] ? $::env(A0_DB) : "build/flow/final.odb"}]
if {[file normalize $build_dir] eq [file normalize [file dirname $a0_db]]} {
    error "a1: the revision must not write into A0's folder $build_dir"
}
file mkdir $build_dir/reports
set read_lefs 0
source flow/scripts/libraries.tcl
puts "a1: reading $a0_db"
read_db $a0_db
set ::clock_tree_built 1
read_constraints $flow_sdc
set_parasitics
set before [placement_snapshot]
set start [clock seconds]

# Keep A0's wires, for the pads of any net that a later route moves
set a0_wires [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set a0_wires [$net getName] [read_wire $net]
}

# Reconnect spare and tie cells
global_route -start_incremental
source eco/a1_common.tcl
source eco/a1_change1.tcl
source eco/a1_change2.tcl
puts "a1: [dict size $released] nets lose pins, [dict size $gained] nets gain pins"

# Note A0's V1 pads that reach past their pins on the nets that change
set changed_nets {}
foreach name [lsort -unique [concat [dict keys $released] [dict keys $gained]]] {
    lappend changed_nets [$block findNet $name]
}
set a0_outside [pads_outside_pins $changed_nets $released]
puts "a1: [dict size $a0_outside] pins of the changed nets have A0 pads past the pin"

# Route every changed net again
# The router keeps every net that has a wire, so a net that gains a pin must lose its old one. A net
# that loses a pin loses its wire in the incremental global route anyway.
set rerouted $changed_nets
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "a1: [llength $rerouted] nets are routed again"

# Hold every other wire, so that the router cannot move it
global_route -end_incremental -verbose
set held [hold_nets]
puts "a1: [llength $held] routed nets held as special wiring"

# Route the changed nets in a session of their own
# The router stops in its last step when it writes access points into a database that holds special
# nets (a crash in dbITerm::setAccessPoint), so it reads the block from a DEF and its wires come back
# as shapes.
set held_def $build_dir/a1_held.def
set shapes_file $build_dir/a1_routed_shapes.tcl
set drc_report $build_dir/reports/a1_route_drc.rpt
file delete -force $shapes_file $drc_report
write_def $held_def
set route_start [clock seconds]
exec env A1_HELD_DEF=$held_def A1_ROUTED_SHAPES=$shapes_file A1_DRC_REPORT=$drc_report \
    NUM_CORES=[thread_count] openroad -exit -no_init -threads [thread_count] eco/a1_route_held.tcl \
    > $build_dir/logs/a1_route_held.log 2>@1
puts "a1: detailed route took [expr {[clock seconds] - $route_start}] s, log in $build_dir/logs/a1_route_held.log"
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "a1: $markers violations left"
# The repair route below takes every net with its wire and must end clean, so markers left here, such as
# a changed wire too close to a held supply shape, are handed to it and listed.
if {$markers} {
    puts "a1: the held route hands $markers violations to the repair route, see $drc_report"
}

# Take the routed wires back and release the held ones
set expected {}
foreach net $rerouted {
    dict set expected [$net getName] 1
}
set file [open $shapes_file]
set routed 0
while {[gets $file line] >= 0} {
    lassign $line name shapes
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || ![dict exists $expected $name]} {
        error "a1: the route returned $name, which is no changed net"
    }
    write_wire $net $shapes
    incr routed
}
close $file
release_nets $held
puts "a1: $routed routed nets taken back, [llength $held] held nets released"
foreach net $rerouted {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "a1: [$net getName] was not routed"
    }
}

# Keep M1 as in A0 on the changed nets
set unfitted {}
foreach net $changed_nets {
    lappend unfitted {*}[fit_pads $net $a0_outside]
}
foreach line $unfitted {
    puts "a1: M1 changes: $line"
}
puts "a1: [llength $unfitted] V1 pads change M1"

# Repair the block with every wire released
# The held route keeps no corner spacing to the special wiring that stands for the held nets, so the
# whole block is routed once more with every net keeping its wire. Nets with a cut end on a pin and
# clock nets are prepared as in the routed ECO stage (flow/scripts/eco_route.tcl).
set before_repair [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set before_repair [$net getName] [read_wire $net]
}
global_route -start_incremental
set cut [nets_with_cut_pin_ends]
foreach name $cut {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
global_route -end_incremental -verbose
set rules {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
}
puts "a1: repair route, [llength $cut] nets with a cut end on a pin routed again, [dict size $rules] rules cleared"
set repair_report $build_dir/reports/a1_repair_drc.rpt
set repair_start [clock seconds]
# With A1_REPAIR_RETRIES above 0 (the compact), a route that stops on a pin without an access point
# (DRT-1231) runs again after the named pins' nets lose their wires (flow/scripts/eco_route.tcl).
set retries [expr {[info exists ::env(A1_REPAIR_RETRIES)] ? $::env(A1_REPAIR_RETRIES) : 0}]
set cleared [route_with_retries $repair_report $retries -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
if {[llength $cleared]} {
    puts "a1: the repair route cleared the wires of [llength $cleared] nets after DRT-1231: [join $cleared {, }]"
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
set markers 0
if {[file exists $repair_report]} {
    set report [open $repair_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "a1: repair route took [expr {[clock seconds] - $repair_start}] s and left $markers violations"
if {$markers} {
    error "a1: the repair route left $markers violations, see $repair_report"
}

# Fit the pads of the nets that the repair moved to A0's M1
set moved_nets {}
set moved_outside {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ![dict exists $before_repair $name]} continue
    if {[lsort [read_wire $net]] eq [lsort [dict get $before_repair $name]]} continue
    lappend moved_nets $net
    if {![dict exists $a0_wires $name]} continue
    foreach shape [dict get $a0_wires $name] {
        if {[lindex $shape 0] ne "via"} continue
        foreach box [shape_boxes $shape] {
            if {[lindex $box 0] ne "M1"} continue
            foreach iterm [$net getITerms] {
                if {[any_touch [list $box] [pin_boxes $iterm]] && [area_outside $box [pin_m1 $iterm]]} {
                    dict lappend moved_outside [$iterm getId] $box
                }
            }
        }
    }
}
dict for {key boxes} $a0_outside {
    if {![dict exists $moved_outside $key]} {
        dict set moved_outside $key $boxes
    }
}
set unfitted {}
foreach net $moved_nets {
    lappend unfitted {*}[fit_pads $net $moved_outside]
}
foreach line $unfitted {
    puts "a1: M1 changes: $line"
}
puts "a1: the repair moved [llength $moved_nets] nets, [llength $unfitted] of their V1 pads change M1"

# Check that no cell was added, moved or resized
set changed [changed_cells $before]
if {[llength $changed] || [dict size $before] != [llength [$block getInsts]]} {
    error "a1: cells changed: [lrange $changed 0 9]"
}
global_connect
check_placement -verbose

# Write the database and the DEF before any extraction, which would drop the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "a1: wrote $build_dir/final.odb and $build_dir/final.def in [expr {[clock seconds] - $start}] s"
