# Genkwa-ITP floorplan check

source [file join [file dirname [info script]] check_common.tcl]

run_check floorplan {
    set block [open_database]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_width [microns $block [expr {[$core xMax] - [$core xMin]}]]
    set core_height [microns $block [expr {[$core yMax] - [$core yMin]}]]
    set project [file normalize [file join [file dirname [info script]] ..]]

    # Measure the starting utilization
    # After the clock tree the figure includes tree and hold buffers, so the placed database is measured instead.
    proc utilization {block} {
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
            set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        }
        return [expr {100.0 * $area / [box_area $block [$block getCoreArea]]}]
    }
    set tree 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
            set tree 1
            break
        }
    }
    if {$tree} {
        set placed [expr {[info exists ::env(CHECK_PLACED_DB)] ? $::env(CHECK_PLACED_DB) : "$project/build/flow/9_place.odb"}]
        if {![file isfile $placed]} {
            error "the database has a clock tree and the placed database $placed is missing"
        }
        puts "utilization: clock tree found, reading the placed database $placed"
        set placed_db [odb::dbDatabase_create]
        odb::read_db $placed_db $placed
        set used [utilization [[$placed_db getChip] getBlock]]
        puts [format "utilization: %.2f%% in this database, after the tree" [utilization $block]]
    } else {
        set used [utilization $block]
    }
    # The compact derivative's outline is its own target: 66% by the sizing rule that gives A0 48%.
    set compact [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE) eq "compact"}]
    set target [expr {$compact ? 66.0 : 48.0}]
    set tolerance [expr {$compact ? 3.0 : 2.0}]
    puts [format "utilization: %.2f%% of the core (target %.0f +-%.0f)" $used $target $tolerance]
    if {abs($used - $target) > $tolerance} {
        fault [format "starting utilization %.2f%% is outside %.0f%% to %.0f%%" $used \
            [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
    }

    # Check the core shape
    set ratio [expr {$core_width / $core_height}]
    puts [format "core: %.3f x %.3f um, aspect %.4f (target 1.6 +-2%%)" $core_width $core_height $ratio]
    if {abs($ratio / 1.6 - 1.0) > 0.02 || $core_width <= $core_height} {
        fault [format "core aspect %.4f is not 1.6:1 +-2%% wider than tall" $ratio]
    }

    # Read the keep-out that the flow gives the macros
    set taps_script $project/flow/scripts/taps.tcl
    set file [open $taps_script]
    set text [read $file]
    close $file
    if {![regexp -- {-halo_width_x\s+([\d.]+)} $text -> halo_x] || ![regexp -- {-halo_width_y\s+([\d.]+)} $text -> halo_y]} {
        error "no -halo_width_x and -halo_width_y in $taps_script"
    }
    puts "keep-out: $halo_x um beside and $halo_y um above and below each macro, from $taps_script"

    # Find the macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    puts "macros: [llength $macros]"
    if {[llength $macros] != 8} {
        fault "[llength $macros] macros, expected 8"
    }

    # Check each macro's place, row and pin side
    # A way A macro is mirrored (MY), so its pins face the pins of its way B macro (R0) across a channel.
    set ways {}
    set macro_bottom [$core yMax]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fault "$name is not inside the core"
        }
        if {[$box yMax] != [$core yMax]} {
            fault [format "%s top is at %.3f um, the core top at %.3f um" $name [microns $block [$box yMax]] [microns $block [$core yMax]]]
        }
        set pins_lx [$box xMax]
        set pins_ux [$box xMin]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            set pins_lx [expr {min($pins_lx, [$pin_box xMin])}]
            set pins_ux [expr {max($pins_ux, [$pin_box xMax])}]
        }
        set edge [expr {$dbu * 1.0}]
        if {$pins_ux - [$box xMin] < $edge} {
            set side west
        } elseif {[$box xMax] - $pins_lx < $edge} {
            set side east
        } else {
            set side mixed
        }
        if {![regexp {^u_bank(\d)/u_way(\d)_(a|b)/} $name -> bank way half]} {
            fault "$name is not named u_bankN/u_wayN_a or _b"
            continue
        }
        set want [expr {$half eq "a" ? "MY" : "R0"}]
        set want_side [expr {$half eq "a" ? "east" : "west"}]
        puts [format "macro: %s at (%.3f, %.3f) %s, pins %s" $name [microns $block [$box xMin]] \
            [microns $block [$box yMin]] [$inst getOrient] $side]
        if {[$inst getOrient] ne $want} {
            fault "$name is [$inst getOrient], expected $want"
        }
        if {$side ne $want_side} {
            fault "$name has its pins on the $side side, expected $want_side"
        }
        dict set ways "$bank $way" $half $inst
    }
    dict for {key pair} $ways {
        if {![dict exists $pair a] || ![dict exists $pair b]} {
            fault "bank and way $key lack an A or B macro"
            continue
        }
        set a [[dict get $pair a] getBBox]
        set b [[dict get $pair b] getBBox]
        set channel [microns $block [expr {[$b xMin] - [$a xMax]}]]
        puts [format "way %s: channel %.3f um between the A and B macros" $key $channel]
        if {$channel <= 0} {
            fault "bank and way $key: the A macro does not stand west of the B macro with a channel between"
        }
        foreach other $macros {
            set box [$other getBBox]
            if {[$box xMin] < [$b xMin] && [$box xMax] > [$a xMax]} {
                fault "[$other getName] stands in the channel of bank and way $key"
            }
        }
    }

    # Keep standard cells out of each macro's keep-out
    set halo_dx [expr {round($halo_x * $dbu)}]
    set halo_dy [expr {round($halo_y * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo_dx && [$box xMin] < [$keep xMax] + $halo_dx \
                && [$box yMax] > [$keep yMin] - $halo_dy && [$box yMin] < [$keep yMax] + $halo_dy} {
                if {[incr intruders] <= 5} {
                    fault "[$inst getName] lies inside the keep-out of [$macro getName]"
                }
            }
        }
    }
    puts "keep-out: $intruders standard cells inside"
    if {$intruders > 5} {
        fault "$intruders standard cells in all lie inside a macro keep-out"
    }

    # Count cells under the soft blockages of the channels and the corridor
    # The flow lets repair buffers and spare groups stand there, so the count is reported and not judged.
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set span [$blockage getBBox]
        set counts {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [is_physical_only $master]} continue
            lassign [box_centre $block [$inst getBBox]] x y
            if {$x > [microns $block [$span xMin]] && $x < [microns $block [$span xMax]] \
                && $y > [microns $block [$span yMin]] && $y < [microns $block [$span yMax]]} {
                if {[string match spare_* [$inst getName]]} {
                    dict incr counts spares
                } elseif {[is_buffer $master]} {
                    dict incr counts buffers
                } else {
                    dict incr counts logic
                }
            }
        }
        puts [format "soft blockage %.3f to %.3f um: %s" [microns $block [$span xMin]] [microns $block [$span xMax]] \
            [expr {[dict size $counts] ? $counts : "empty"}]]
    }

    # Check the pin sides
    set rules {
        lookup*     west
        resolve*    east
        fill_out*   north
        fill_in*    south
        ahb_*       south
        scan_*      south
        core_clk    south
        fabric_clk  south
        core_rst_n  south
        fabric_rst_n south
    }
    set sides {}
    set unplaced 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
            incr unplaced
            fault "port $name is not placed"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set side ""
        if {[$box xMin] == [$die xMin]} { set side west }
        if {[$box xMax] == [$die xMax]} { set side east }
        if {[$box yMin] == [$die yMin]} { set side south }
        if {[$box yMax] == [$die yMax]} { set side north }
        set want ""
        foreach {pattern rule_side} $rules {
            if {[string match $pattern $name]} {
                set want $rule_side
                break
            }
        }
        if {$want eq ""} {
            fault "port $name matches no side rule"
            continue
        }
        dict incr sides "$want [expr {$side eq $want ? "ok" : "wrong"}]"
        if {$side ne $want} {
            fault "port $name is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $want"
        }
        if {$want in {west east} && [$box yMax] >= $macro_bottom} {
            fault [format "port %s at y %.3f um is not below the macro row (%.3f um)" $name \
                [microns $block [$box yMax]] [microns $block $macro_bottom]]
        }
    }
    puts "pins: [llength [$block getBTerms]] ports, $sides"

    # Check that the compact's fill output stands over the two macros beside the bank boundary
    if {$compact} {
        set crossing_lx [$core xMax]
        set crossing_ux [$core xMin]
        set bank0_ux [$core xMin]
        set bank1_lx [$core xMax]
        foreach inst $macros {
            set box [$inst getBBox]
            if {[string match u_bank0/* [$inst getName]] && [$box xMax] > $bank0_ux} {
                set bank0_ux [$box xMax]
                set crossing_lx [$box xMin]
            }
            if {[string match u_bank1/* [$inst getName]] && [$box xMin] < $bank1_lx} {
                set bank1_lx [$box xMin]
                set crossing_ux [$box xMax]
            }
        }
        set outside 0
        foreach bterm [$block getBTerms] {
            if {![string match fill_out* [$bterm getName]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {[$box xMin] < $crossing_lx || [$box xMax] > $crossing_ux} {
                if {[incr outside] <= 5} {
                    fault "port [$bterm getName] is not over the two macros beside the bank boundary"
                }
            }
        }
        puts [format "crossing: fill outputs over %.3f to %.3f um, %d outside" \
            [microns $block $crossing_lx] [microns $block $crossing_ux] $outside]
    }

    # Compare pins and macros with a reference block
    # A speed grade keeps the 800 MHz block's pin placement and macro row, so each port's pin shapes and
    # each macro's place and orientation must equal those of the reference database.
    if {[info exists ::env(CHECK_REFERENCE_DB)] && $::env(CHECK_REFERENCE_DB) ne ""} {
        if {![file isfile $::env(CHECK_REFERENCE_DB)]} {
            error "reference database $::env(CHECK_REFERENCE_DB) is missing"
        }
        set reference_db [odb::dbDatabase_create]
        odb::read_db $reference_db $::env(CHECK_REFERENCE_DB)
        set reference [[$reference_db getChip] getBlock]
        proc pin_shapes {bterm} {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            return [lsort $shapes]
        }
        set compared 0
        set moved_pins 0

        # Compare the compact's pins by edge, layer and order along the edge
        # Its edges are shorter, so the spans scale and the shapes cannot match. The south edge's scan pins
        # (M7) spread over the whole width and the rest (M5) keep their own spans, so the order is taken on
        # each layer of an edge.
        proc pin_order {block} {
            set die [$block getDieArea]
            set edges {}
            foreach bterm [$block getBTerms] {
                if {[$bterm getSigType] in {POWER GROUND}} continue
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
                if {[$box xMin] == [$die xMin]} {
                    dict lappend edges "west $layer" [list [$box yMin] [$bterm getName]]
                } elseif {[$box xMax] == [$die xMax]} {
                    dict lappend edges "east $layer" [list [$box yMin] [$bterm getName]]
                } elseif {[$box yMin] == [$die yMin]} {
                    dict lappend edges "south $layer" [list [$box xMin] [$bterm getName]]
                } elseif {[$box yMax] == [$die yMax]} {
                    dict lappend edges "north $layer" [list [$box xMin] [$bterm getName]]
                } else {
                    dict lappend edges "inside $layer" [list 0 [$bterm getName]]
                }
            }
            set order {}
            foreach edge [lsort [dict keys $edges]] {
                dict set order $edge [lmap entry [lsort -integer -index 0 [dict get $edges $edge]] {lindex $entry 1}]
            }
            return $order
        }
        if {$compact} {
            set own_order [pin_order $block]
            set reference_order [pin_order $reference]
            foreach edge [lsort -unique [concat [dict keys $own_order] [dict keys $reference_order]]] {
                set own_pins [expr {[dict exists $own_order $edge] ? [dict get $own_order $edge] : {}}]
                set reference_pins [expr {[dict exists $reference_order $edge] ? [dict get $reference_order $edge] : {}}]
                incr compared [llength $reference_pins]
                if {$own_pins ne $reference_pins} {
                    set first 0
                    while {[lindex $own_pins $first] eq [lindex $reference_pins $first]} {
                        incr first
                    }
                    incr moved_pins
                    fault "$edge edge: [llength $own_pins] pins against [llength $reference_pins] in the reference,\
                        first difference at position $first: [lindex $own_pins $first] against [lindex $reference_pins $first]"
                } else {
                    puts "pins: $edge edge, [llength $own_pins] ports in the reference's order"
                }
            }
        }
        foreach bterm [expr {$compact ? {} : [$reference getBTerms]}] {
            set own [$block findBTerm [$bterm getName]]
            if {$own eq "NULL"} {
                fault "port [$bterm getName] of the reference is missing"
                continue
            }
            incr compared
            if {[pin_shapes $own] ne [pin_shapes $bterm]} {
                if {[incr moved_pins] <= 5} {
                    fault "port [$bterm getName] differs from the reference: [pin_shapes $own] against [pin_shapes $bterm]"
                }
            }
        }
        if {[llength [$block getBTerms]] != [llength [$reference getBTerms]]} {
            fault "[llength [$block getBTerms]] ports against [llength [$reference getBTerms]] in the reference"
        }
        set moved_macros 0
        foreach inst $macros {
            set other [$reference findInst [$inst getName]]
            if {$other eq "NULL" || [$other getOrient] ne [$inst getOrient] \
                || (!$compact && [$other getLocation] ne [$inst getLocation])} {
                incr moved_macros
                fault "macro [$inst getName] is not placed as in the reference"
            }
        }

        # Compare the compact's macro order from west to east
        proc macro_order {block} {
            set entries {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} {
                    lappend entries [list [lindex [$inst getLocation] 0] [$inst getName]]
                }
            }
            return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
        }
        if {$compact} {
            if {[macro_order $block] ne [macro_order $reference]} {
                incr moved_macros
                fault "macro order [macro_order $block] differs from the reference's [macro_order $reference]"
            }
        } else {
            set own_die [$block getDieArea]
            set reference_die [$reference getDieArea]
            if {[list [$own_die xMin] [$own_die yMin] [$own_die xMax] [$own_die yMax]] ne \
                [list [$reference_die xMin] [$reference_die yMin] [$reference_die xMax] [$reference_die yMax]]} {
                fault "die area differs from the reference"
            }
        }
        puts "reference: $compared ports compared with $::env(CHECK_REFERENCE_DB), $moved_pins differ,\
            [llength $macros] macros, $moved_macros moved"
        odb::dbDatabase_destroy $reference_db
    }

    # Check routing layers in the flow settings
    set tech [ord::get_db_tech]
    set top_layer [$tech findLayer M7]
    set top_level [$top_layer getRoutingLevel]
    set settings 0
    foreach script [concat [glob -nocomplain $project/flow/scripts/*.tcl] [glob -nocomplain $project/flow/*.mk]] {
        set file [open $script]
        set text [read $file]
        close $file
        foreach {line range} [regexp -all -inline -- {-(?:signal|clock)\s+(M\d+-M\d+)} $text] {
            incr settings
            set highest [lindex [split $range -] 1]
            if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
                fault "[file tail $script] routes up to $highest ($line)"
            }
        }
        foreach {line layer} [regexp -all -inline -- {MAX_ROUTING_LAYER\s*\??=\s*(M\d+)} $text] {
            incr settings
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                fault "[file tail $script] sets MAX_ROUTING_LAYER to $layer"
            }
        }
    }
    puts "routing layers: $settings settings in the flow, none may pass M7"
    if {!$settings} {
        fault "no routing layer setting found in flow/"
    }

    # Check port layers, routed signal wires and route guides
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    fault "port [$bterm getName] has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set decoder [odb::dbWireDecoder]
    set routed 0
    set guided 0
    set above {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            incr guided
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                if {![dict exists $above "guide on [$layer getName]"]} {
                    fault "signal net [$net getName] has a route guide on [$layer getName]"
                }
                dict incr above "guide on [$layer getName]"
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set layers [list [$via getTopLayer]]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
                set layers [list [$decoder getLayer]]
            } else {
                continue
            }
            foreach layer $layers {
                if {[$layer getRoutingLevel] > $top_level} {
                    if {![dict exists $above "[$net getName] on [$layer getName]"]} {
                        fault "signal net [$net getName] has a wire on [$layer getName]"
                    }
                    dict incr above "[$net getName] on [$layer getName]"
                }
            }
        }
    }
    puts "routing: $routed signal nets routed, $guided route guides, [dict size $above] kinds of shape above M7"
    if {!$routed} {
        puts "routing: no signal wires yet, so only the settings and the ports are judged"
    }
}
