# Genkwa-ITP A1 metal check

source [file join [file dirname [info script]] check_common.tcl]

# M1 boxes of a pin as placed
# Only the orientations of standard cell rows are handled; any other stops the check.
proc placed_pin_boxes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getOrigin] ne "0 0"} {
        error "[$master getName] has the origin [$master getOrigin], which this check does not place"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set cell [$inst getBBox]
    set left [$cell xMin]
    set bottom [$cell yMin]
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            switch -- $orient {
                R0 { set placed [list $x1 $y1 $x2 $y2] }
                MX { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
                MY { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
                R180 { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
                default { error "[$inst getName] has the orientation $orient, which this check does not place" }
            }
            lassign $placed x1 y1 x2 y2
            lappend boxes [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 < $left || $y1 < $bottom || $x2 > [$cell xMax] || $y2 > [$cell yMax]} {
            error "a placed M1 shape of [pin_name $iterm] lies outside its cell"
        }
    }
    return $boxes
}

# Island of a node
proc root {parent i} {
    while {[lindex $parent $i] != $i} {
        set i [lindex $parent $i]
    }
    return $i
}

# Pin name for messages
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Whether two boxes touch or overlap
proc touches {box other} {
    lassign $box left bottom right top
    lassign $other other_left other_bottom other_right other_top
    return [expr {$left <= $other_right && $other_left <= $right && $bottom <= $other_top && $other_bottom <= $top}]
}

# Area of a box outside the union of others, in square database units
# The box is cut at every edge of the others, and each piece counts unless its centre lies in one of them.
proc outside_area {box boxes} {
    lassign $box x1 y1 x2 y2
    set x_cuts [list $x1 $x2]
    set y_cuts [list $y1 $y2]
    foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        foreach x [list $other_left $other_right] {
            if {$x > $x1 && $x < $x2} { lappend x_cuts $x }
        }
        foreach y [list $other_bottom $other_top] {
            if {$y > $y1 && $y < $y2} { lappend y_cuts $y }
        }
    }
    set x_cuts [lsort -integer -unique $x_cuts]
    set y_cuts [lsort -integer -unique $y_cuts]
    set area 0
    for {set i 1} {$i < [llength $x_cuts]} {incr i} {
        set left [lindex $x_cuts $i-1]
        set right [lindex $x_cuts $i]
        set x [expr {($left + $right) / 2.0}]
        for {set j 1} {$j < [llength $y_cuts]} {incr j} {
            set bottom [lindex $y_cuts $j-1]
            set top [lindex $y_cuts $j]
            set y [expr {($bottom + $top) / 2.0}]
            set inside 0
            foreach other $boxes {
                lassign $other other_left other_bottom other_right other_top
                if {$x > $other_left && $x < $other_right && $y > $other_bottom && $y < $other_top} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr area [expr {($right - $left) * ($top - $bottom)}]
            }
        }
    }
    return $area
}

# Whether a pin has a shape on M2 or above, where the router can reach it without a V1
proc reached_above_m1 {mterm} {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ne "M1"} {
                return 1
            }
        }
    }
    return 0
}

# M1 boxes of a via placed at a point
proc via_pads {via x y} {
    set pads {}
    if {[[$via getBottomLayer] getName] ne "M1"} { return $pads }
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
        lappend pads [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $pads
}

# Routed shapes of a net from its wire code
# Returns {kind layer-or-via box-or-point}: segments and the router's patches with their boxes, vias with
# their points. The wire code is decoded here because odb's path iterator skips the patches, and the
# two must agree on everything else, so any other difference stops the check.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder $::wire_decoder
    set shapes {}
    set layer ""
    set width 0
    set point ""
    set previous ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous ""
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point [$wire getCoord [$decoder getJunctionValue]]
            set previous ""
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set half [expr {$width / 2}]
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
            } else {
                lassign [$decoder getPoint] x y
                set extension $half
            }
            if {$previous ne ""} {
                lassign $previous previous_x previous_y previous_extension
                if {$previous_y == $y && $previous_x != $x} {
                    set low [expr {$previous_x < $x ? $previous_x - $previous_extension : $x - $extension}]
                    set high [expr {$previous_x < $x ? $x + $extension : $previous_x + $previous_extension}]
                    lappend shapes [list segment [$layer getName] [list $low [expr {$y - $half}] $high [expr {$y + $half}]]]
                } elseif {$previous_x == $x && $previous_y != $y} {
                    set low [expr {$previous_y < $y ? $previous_y - $previous_extension : $y - $extension}]
                    set high [expr {$previous_y < $y ? $y + $extension : $previous_y + $previous_extension}]
                    lappend shapes [list segment [$layer getName] [list [expr {$x - $half}] $low [expr {$x + $half}] $high]]
                } elseif {$previous_x != $x} {
                    error "[$net getName] has a diagonal segment at ($x, $y)"
                }
            }
            set point [list $x $y]
            set previous [list $x $y $extension]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$point eq ""} {
                error "[$net getName] has a via before any point"
            }
            lappend shapes [list via $via $point]
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set previous [list {*}$point [expr {$width / 2}]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            # Read the patch's offsets from the code, since the decoder returns them only by reference
            set index [$decoder getJunctionId]
            lassign $point x y
            lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] left bottom right top
            lappend shapes [list patch [$layer getName] [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]]
        } elseif {$opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
            error "[$net getName] holds a short or virtual wire, which this check does not read"
        }
    }

    # Compare with odb's own path shapes
    set ours {}
    foreach shape $shapes {
        lassign $shape kind what where
        if {$kind eq "segment"} {
            lappend ours [list segment $what {*}$where]
        } elseif {$kind eq "via"} {
            lappend ours [list via [$what getName] {*}$where]
        }
    }
    set theirs {}
    set iterator $::path_iterator
    $iterator begin $wire
    while {[$iterator getNextPath $::wire_path]} {
        while {[$iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend theirs [list via [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend theirs [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    if {[lsort $ours] ne [lsort $theirs]} {
        error "the wire code of [$net getName] reads as [llength $ours] segments and vias, odb's paths as [llength $theirs]"
    }
    return $shapes
}

# Count of one item in the totals
proc total {name} {
    return [expr {[dict exists $::totals $name] ? [dict get $::totals $name] : 0}]
}

# Check one net's M1 metal around the given pins
# Pins, M1 wires and patches, special wiring and via pads that touch form M1 islands. A checked pin must
# share its island with no other pin, and every pad touching it must lie inside its M1 shape. A pin
# without a shape on M2 must also find a pad in its island, since V1 is its only way up.
proc check_net {net checked} {
    global totals
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set boxes [placed_pin_boxes $iterm]
        if {![llength $boxes]} {
            if {[dict exists $checked $iterm]} {
                error "[pin_name $iterm] has no M1 shape"
            }
            continue
        }
        lappend pins [list $iterm $boxes [reached_above_m1 [$iterm getMTerm]]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                    error "port [$bterm getName] has an M1 shape, which this check does not read"
                }
            }
        }
    }

    # Gather the net's M1 metal and via pads
    set metal {}
    set pads {}
    foreach shape [wire_shapes $net] {
        lassign $shape kind what where
        if {$kind eq "via"} {
            lassign $where x y
            foreach pad [via_pads $what $x $y] {
                lappend pads $pad
            }
        } elseif {$what eq "M1"} {
            lappend metal $where
        }
    }
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                foreach pad [via_pads $via $x $y] {
                    lappend pads $pad
                }
            } elseif {[[$box getTechLayer] getName] eq "M1"} {
                lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict incr totals nets
    dict incr totals pads [llength $pads]
    dict incr totals metal [llength $metal]

    # Join touching shapes into islands
    # Nodes are numbered pins first, then metal, then pads.
    set nodes {}
    foreach pin $pins {
        lappend nodes [list pin [lindex $pin 1]]
    }
    foreach box $metal {
        lappend nodes [list metal [list $box]]
    }
    foreach box $pads {
        lappend nodes [list pad [list $box]]
    }
    set count [llength $nodes]
    set parent {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parent $i
    }
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $nodes $i 1]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined 0
            foreach a $first {
                foreach b [lindex $nodes $j 1] {
                    if {[touches $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                lset parent [root $parent $j] [root $parent $i]
            }
        }
    }
    set islands {}
    for {set i 0} {$i < $count} {incr i} {
        dict lappend islands [root $parent $i] $i
    }

    # Judge each island
    set pin_count [llength $pins]
    set metal_end [expr {$pin_count + [llength $metal]}]
    dict for {island members} $islands {
        set island_pins {}
        set island_pads {}
        set island_metal 0
        foreach i $members {
            if {$i < $pin_count} {
                lappend island_pins $i
            } elseif {$i < $metal_end} {
                incr island_metal
            } else {
                lappend island_pads $i
            }
        }

        # A pad alone on M1 was meant for a pin it misses
        if {![llength $island_pins]} {
            if {!$island_metal} {
                foreach pad_node $island_pads {
                    lassign [lindex $nodes $pad_node 1 0] x1 y1 x2 y2
                    fault [format "[$net getName]: via pad at (%.3f, %.3f) um lands on no pin" \
                        [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
                }
            }
            continue
        }
        set names [lmap i $island_pins {pin_name [lindex $pins $i 0]}]
        foreach i $island_pins {
            lassign [lindex $pins $i] iterm boxes upper
            if {![dict exists $checked $iterm]} continue
            set kind [dict get $checked $iterm]
            dict incr totals "$kind pins"
            if {[llength $island_pins] > 1} {
                set others [lsearch -all -inline -not -exact $names [pin_name $iterm]]
                fault "$kind [pin_name $iterm] is joined by M1 to [join $others {, }] on [$net getName]"
                dict incr totals "$kind joined"
            }
            if {$island_metal} {
                dict incr totals "$kind on M1 metal"
            }
            if {$upper} {
                dict incr totals "$kind on M2"
            } elseif {$pin_count > 1 && ![llength $island_pads]} {
                fault "$kind [pin_name $iterm] on [$net getName] is reached by no via"
            }

            # Check the pads that touch the pin
            foreach pad_node $island_pads {
                set pad [lindex $nodes $pad_node 1 0]
                set on_pin 0
                foreach box $boxes {
                    if {[touches $pad $box]} {
                        set on_pin 1
                        break
                    }
                }
                if {!$on_pin} continue
                dict incr totals "$kind pads"
                set outside [outside_area $pad $boxes]
                if {$outside} {
                    lassign $pad x1 y1 x2 y2
                    fault [format "$kind [pin_name $iterm]: via pad at (%.3f, %.3f) um leaves the pin's M1 shape by %d nm2" \
                        [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}] $outside]
                    dict incr totals "$kind pads off"
                }
            }
        }
    }
}

run_check a1_metal {
    set block [open_database]
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "the database has [$block getDbUnitsPerMicron] units a micron, the messages assume 1000"
    }

    # Wire readers shared by all nets
    set wire_decoder [odb::dbWireDecoder]
    set path_iterator [odb::dbWirePathItr]
    set wire_path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]

    # Find the objects by name and kind
    # Spare cells are spare_N_* as the spares stage makes them, ties are TIE* masters, and the reserved
    # snapshot bits and the runner-up valid registers carry their RTL register names.
    set groups {}
    set spare_cells 0
    set spare_ties {}
    set ties {}
    set reserved_flops {}
    set runner_up_flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_(\d+)_} $name -> group]} {
            dict lappend groups $group $inst
            incr spare_cells
            if {[string match TIE* $master]} {
                lappend spare_ties $inst
            }
        } elseif {[string match TIE* $master]} {
            lappend ties $inst
        }
        if {[regexp {(?:^|/)reserved_snapshot_q\\?\[(\d+)\\?\]} $name -> bit]} {
            dict set reserved_flops $bit $inst
        }
        if {[regexp {^(u_lookup_port\d+)/resp_second_valid_q} $name -> port] && [[$inst getMaster] isSequential]} {
            dict set runner_up_flops $port $inst
        }
    }

    # Collect the checked pins by kind
    set checked {}
    set spare_pins 0
    dict for {group insts} $groups {
        foreach inst $insts {
            if {[string match TIE* [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$iterm getNet] eq "NULL"} {
                    fault "spare input [pin_name $iterm] is on no net"
                    continue
                }
                dict set checked $iterm "spare input"
                incr spare_pins
            }
        }
    }
    foreach inst $spare_ties {
        set output [signal_iterm $inst OUTPUT]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            fault "spare tie [$inst getName] drives no net"
            continue
        }
        dict set checked $output "tie output"
    }
    puts "spares: [dict size $groups] groups, $spare_cells cells, $spare_pins gate and flop inputs, [llength $spare_ties] ties"
    if {![dict size $groups] || !$spare_pins || ![llength $spare_ties]} {
        error "no spare group, spare input or spare tie (spare_N_*) found"
    }

    # Reserved snapshot bits and their ties
    # SNAP_STATUS has two reserved bits, each a register loaded from a kept tie cell.
    set reserved_ties 0
    dict for {bit inst} [lsort -stride 2 -integer $reserved_flops] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            fault "reserved snapshot bit [$inst getName] has no D net"
            continue
        }
        set net [$data getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    dict set checked $iterm "tie output"
                    incr reserved_ties
                } else {
                    fault "reserved snapshot bit [$inst getName] is driven by [$driver getName], not a tie cell"
                }
            } else {
                dict set checked $iterm "reserved bit"
            }
        }
        puts "reserved bit $bit: [$inst getName], D net [$net getName]"
    }
    if {[dict size $reserved_flops] != 2} {
        error "found [dict size $reserved_flops] reserved snapshot registers (reserved_snapshot_q\[N\]), expected 2"
    }
    puts "ties: [llength $spare_ties] spare, $reserved_ties reserved, [expr {[llength $ties] - $reserved_ties}] others not used by A1 and not judged"

    # Runner-up valid nets that change 1 cuts
    set lookup_ports 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^lookup\d+_resp_second_valid$} [$bterm getName]]} {
            incr lookup_ports
        }
    }
    dict for {port inst} [lsort -stride 2 $runner_up_flops] {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            fault "runner-up valid register [$inst getName] has no D net"
            continue
        }
        set net [$data getNet]
        foreach iterm [$net getITerms] {
            dict set checked $iterm "runner-up valid"
        }
        puts "runner-up valid: [$inst getName], D net [$net getName], [llength [$net getITerms]] pins"
    }
    if {!$lookup_ports || [dict size $runner_up_flops] != $lookup_ports} {
        error "found [dict size $runner_up_flops] resp_second_valid_q registers for $lookup_ports lookup*_resp_second_valid ports"
    }
    puts "not checked: the [expr {8 * $lookup_ports}] runner-up select lines (slot_second, 8 a lookup port), which have no name in the flat netlist"

    # Check the nets of all checked pins
    set nets {}
    dict for {iterm kind} $checked {
        dict set nets [$iterm getNet] 1
    }
    set routed 0
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
            incr routed
        }
    }
    puts "wires: checking [dict size $nets] nets, $routed of them routed"
    if {!$routed} {
        error "no checked net is routed, so this is no routed database"
    }
    set totals {}
    set done 0
    foreach net [dict keys $nets] {
        set here {}
        foreach iterm [$net getITerms] {
            if {[dict exists $checked $iterm]} {
                dict set here $iterm [dict get $checked $iterm]
            }
        }
        check_net $net $here
        if {[incr done] % 100 == 0} {
            puts "wires: $done of [dict size $nets] nets"
        }
    }

    # Report by kind
    puts "wires: [total nets] nets, [total pads] via pads down to M1, [total metal] M1 wires and patches"
    if {![total pads]} {
        error "no checked net has a via down to M1"
    }
    foreach kind {"spare input" "tie output" "reserved bit" "runner-up valid"} {
        puts [format "%-16s %5d pins (%3d with an M2 shape), %2d joined by M1, %2d on M1 metal, %5d via pads, %3d leave the pin" \
            "$kind:" [total "$kind pins"] [total "$kind on M2"] [total "$kind joined"] [total "$kind on M1 metal"] \
            [total "$kind pads"] [total "$kind pads off"]]
        if {![total "$kind pins"]} {
            fault "no $kind pin was found on the checked nets"
        }
    }
}
