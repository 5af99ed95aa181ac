# Genkwa-ITP routed ECO steps

# Placement of every cell
proc placement_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $cells
}

# Legalize the new cells
# Lock the other cells meanwhile, so that only new cells move and the routed pins stay where they are.
proc place_new_cells {before} {
    set block [ord::get_db_block]
    set locked {}
    set new_names {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_names [$inst getName]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $new_names]} {
        set_placement_padding -instances [get_cells $new_names] -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    return $new_names
}

# New and changed cells
proc changed_cells {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} continue
        lappend names $name
    }
    return $names
}

# Nets with a cut end on a pin
# The router cuts wires at the edges of its work tiles and stores the pieces with square ends.
# Read back, such an end on an M2 pin (SDFH scan flops) counts as the pin's connection, and a tile
# whose edge runs through it finds no access point inside and stops (DRT-1231).
proc nets_with_cut_pin_ends {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        # pin shapes on routing layers
        set pins {}
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
                lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        if {![llength $pins]} continue

        # segments and square ends of the wire
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set segments {}
        set ends {}
        set layer ""
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                if {$extension == 0} {
                    lappend ends [list $layer $x $y]
                }
                if {[llength $previous]} {
                    dict lappend segments $layer [concat $previous $x $y]
                }
                set previous [list $x $y]
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                if {[llength $previous]} {
                    dict lappend segments $layer [concat $previous $x $y]
                }
                set previous [list $x $y]
            } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            }
        }

        # A square end that two segments share is a cut, not the end of the wire.
        foreach end $ends {
            lassign $end layer x y
            if {![dict exists $segments $layer]} continue
            set on_pin 0
            foreach pin $pins {
                lassign $pin pin_layer x1 y1 x2 y2
                if {$pin_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
                    set on_pin 1
                    break
                }
            }
            if {!$on_pin} continue
            set sharing 0
            foreach segment [dict get $segments $layer] {
                lassign $segment x1 y1 x2 y2
                if {min($x1, $x2) <= $x && $x <= max($x1, $x2) && min($y1, $y2) <= $y && $y <= max($y1, $y2)} {
                    incr sharing
                }
            }
            if {$sharing >= 2} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

# Route in detail, and again after a pin without an access point
# On a dense block the router can stop with DRT-1231 on pins of nets that the ECO did not touch.
# With retries above 0 (ECO_ROUTE_RETRIES unless given), the nets of the pins that the router named in
# the stage's log lose their wires and the route runs again, up to that many times. Further arguments
# go to detailed_route. The result is the list of nets that lost their wires.
proc route_with_retries {drc_report {retries {}} args} {
    if {$retries eq ""} {
        set retries [expr {[info exists ::env(ECO_ROUTE_RETRIES)] ? $::env(ECO_ROUTE_RETRIES) : 0}]
    }
    set cleared {}
    if {$retries > 0} {
        set log [file readlink /proc/[pid]/fd/1]
    }
    for {set attempt 0} 1 {incr attempt} {
        if {$retries > 0} {
            set offset [file size $log]
        }
        if {![catch {detailed_route -droute_end_iter 30 -save_guide_updates -output_drc $drc_report -verbose 1 {*}$args} \
                message]} {
            return $cleared
        }
        if {$attempt >= $retries || ![string match *DRT-1231* $message]} {
            error $message
        }
        set channel [open $log]
        seek $channel $offset
        set text [read $channel]
        close $channel
        set block [ord::get_db_block]
        set nets {}
        foreach {line pin_name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
        if {![dict size $nets]} {
            error "$message (no DRT-1231 pin found in $log)"
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend cleared $name
        }
        puts "eco: route attempt [expr {$attempt + 1}] stopped on pins without access points, [dict size $nets] nets lose their wires"
    }
}

# Route the changed nets again
# The caller runs global_route -start_incremental before its edits. The result is the router's
# violation count and its run time in seconds.
proc route_changed_nets {before drc_report} {
    set block [ord::get_db_block]

    # Destroy the wires of the nets on new and changed cells
    set rerouted {}
    foreach name [changed_cells $before] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$net getName] $net
        }
    }
    set touched [dict size $rerouted]

    # Destroy the wires of the nets with a cut end on a pin
    set cut [nets_with_cut_pin_ends]
    foreach name $cut {
        dict set rerouted $name [$block findNet $name]
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $touched nets of new or changed cells and [llength $cut] nets with a cut end on a pin are routed again"
    global_route -end_incremental -verbose
    global_connect

    # Clear the non-default rules of the nets that keep their wires
    # The router reads no taper from the database, so it would hold the tapered clock wires at the
    # pins to the rule's double spacing and find hundreds of violations on unchanged wires.
    set rules {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
        dict set rules [$net getName] [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    puts "eco: [dict size $rules] nets that keep their wires route without their non-default rule"

    # Route in detail
    # The router keeps every routed net and routes the others, but its first passes cover the whole die.
    set start [clock seconds]
    route_with_retries $drc_report
    set seconds [expr {[clock seconds] - $start}]

    # Restore the non-default rules
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }

    # Count what is left
    set markers 0
    if {[file exists $drc_report]} {
        set report [open $drc_report]
        set markers [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
    }
    puts "eco: detailed route took $seconds s and left $markers violations"
    return [list $markers $seconds]
}
