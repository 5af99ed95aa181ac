# Genkwa-ITP revision A1 on the routed A0 block

source flow/scripts/common.tcl
source flow/scripts/eco_route.tcl
source eco/a1_wires.tcl
source eco/a1_markers.tcl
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

global_route -end_incremental -verbose

# Route nets in a session of their own, with every other routed net held as special wiring
# The router stops in its last step when it writes access points into a database that holds special
# nets (a crash in dbITerm::setAccessPoint), so it reads the block from a DEF and its wires come back
# as shapes. The nets without a wire and the nets in free (a dict by name, which keep their wires) are
# routed; every net that comes back must be in expected. The session's own marker count is listed but
# judges nothing: it keeps no corner spacing or end-of-line rule to the held wiring (E1, E3).
proc held_route {label free expected} {
    global build_dir block
    set held [hold_nets $free]
    puts "a1: $label: [llength $held] routed nets held as special wiring"
    set held_def $build_dir/a1_held.def
    set shapes_file $build_dir/a1_routed_shapes.tcl
    set drc_report $build_dir/reports/a1_route_drc_$label.rpt
    set guides_file $build_dir/a1_guides.txt
    file delete -force $shapes_file $drc_report $guides_file
    write_def $held_def
    # The global router leaves nets that have a wire alone, so nets that keep their wires take route
    # guides of their own: their database guides and the gcells that their wires cross.
    # With A1_FIRST_GUIDES=incremental the first route too reads the guides of this session's incremental
    # global route, which counts the held nets' routes as used; the held session's own global route
    # sees their special wiring as free tracks and put 63% of the changed nets' demand on M2 on the
    # compact, where this session's put 26% there and spread the rest up to M7 (run r29).
    set guides {}
    if {[dict size $free]} {
        write_wire_guides $free $guides_file
        set guides [list A1_GUIDES=$guides_file]
    } elseif {$::a1_first_guides eq "incremental"} {
        write_wire_guides $expected $guides_file
        set guides [list A1_GUIDES=$guides_file]
    }
    set route_start [clock seconds]
    exec env A1_HELD_DEF=$held_def A1_ROUTED_SHAPES=$shapes_file A1_DRC_REPORT=$drc_report {*}$guides \
        NUM_CORES=[thread_count] openroad -exit -no_init -threads [thread_count] eco/a1_route_held.tcl \
        > $build_dir/logs/a1_route_held_$label.log 2>@1
    puts "a1: $label: detailed route took [expr {[clock seconds] - $route_start}] s, log in $build_dir/logs/a1_route_held_$label.log"
    set markers 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "a1: $label: the held route's own count is $markers violations"

    # Take the routed wires back and release the held ones
    set file [open $shapes_file]
    set routed 0
    while {[gets $file line] >= 0} {
        lassign $line name shapes
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || ![dict exists $expected $name]} {
            error "a1: $label: the route returned $name, which it was not given"
        }
        write_wire $net $shapes
        incr routed
    }
    close $file
    release_nets $held
    puts "a1: $label: $routed routed nets taken back, [llength $held] held nets released"
    dict for {name net} $expected {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "a1: $label: $name was not routed"
        }
    }
}

# A0's V1 pads that reach past a pin of a net, by pin id, from A0's wire of the net
proc a0_pads_past_pins {net} {
    global a0_wires
    set outside [dict create]
    if {![dict exists $a0_wires [$net getName]]} {
        return $outside
    }
    foreach shape [dict get $a0_wires [$net getName]] {
        if {[lindex $shape 0] ne "via"} continue
        foreach box [shape_boxes $shape] {
            if {[lindex $box 0] ne "M1"} continue
            foreach iterm [$net getITerms] {
                if {[any_touch [list $box] [pin_boxes $iterm]] && [area_outside $box [pin_m1 $iterm]]} {
                    dict lappend outside [$iterm getId] $box
                }
            }
        }
    }
    return $outside
}

set a1_first_guides [expr {[info exists ::env(A1_FIRST_GUIDES)] ? $::env(A1_FIRST_GUIDES) : "held"}]
if {$a1_first_guides ni {held incremental}} {
    error "a1: A1_FIRST_GUIDES is held or incremental, not $a1_first_guides"
}
set method [expr {[info exists ::env(A1_METHOD)] ? $::env(A1_METHOD) : "rounds"}]
if {$method ni {rounds repair}} {
    error "a1: A1_METHOD is rounds or repair, not $method"
}
# The rounds judge the revision against the base's own check, which runs beside the first route
if {$method eq "rounds"} {
    set base_check [start_check $a0_db base]
}

# Route the changed nets with every other wire held (round 0)
set expected [dict create]
foreach net $rerouted {
    dict set expected [$net getName] $net
}
held_route round0 {} $expected

# Keep M1 as in A0 on the changed nets
set unfitted {}
foreach net $changed_nets {
    lappend unfitted {*}[fit_pads $net $a0_outside]
}
foreach line $unfitted {
    puts "a1: M1 changes: $line"
}
puts "a1: [llength $unfitted] V1 pads change M1"

source eco/a1_$method.tcl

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
