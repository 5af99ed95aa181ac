# Genkwa-ITP channel track use

source [file join [file dirname [info script]] check_common.tcl]

# Tracks between two coordinates
# A vertical layer's tracks are its x grid lines, a horizontal layer's its y grid lines.
proc track_positions {block layer low high} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "[$layer getName] has no track grid"
    }
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    set tracks {}
    for {set index 0} {$index < $patterns} {incr index} {
        lassign [expr {$vertical ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin count step
        set first [expr {max(0, ($low - $origin + $step - 1) / $step)}]
        set last [expr {min($count - 1, ($high - $origin) / $step)}]
        for {set line $first} {$line <= $last} {incr line} {
            dict set tracks [expr {$origin + $line * $step}] 1
        }
    }
    return [lsort -integer [dict keys $tracks]]
}

# Track use in a span
# The span runs from track_low to track_high across the layer's tracks and from run_low to run_high
# along them; cut lines across the tracks are sampled every micron from run_low. A track is blocked
# when a wire of the layer's width on it would come nearer than the layer's spacing to a power shape
# or a macro obstruction anywhere along the span.
proc measure_span {block layer_name track_low track_high run_low run_high} {
    set layer [[$block getTech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    lassign [expr {$vertical ? {0 1 2 3} : {1 0 3 2}}] track_index run_index track_end run_end
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    # Sort tracks by blocker
    set tracks [track_positions $block $layer $track_low $track_high]
    set covered 0
    set power_blocked 0
    set obstruction_blocked 0
    set free 0
    set blockers [expr {[dict exists $::blockers $layer_name] ? [dict get $::blockers $layer_name] : {}}]
    set near {}
    foreach blocker $blockers {
        lassign $blocker kind x_low y_low x_high y_high
        lassign [expr {$vertical ? [list $x_low $x_high $y_low $y_high] : [list $y_low $y_high $x_low $x_high]}] \
            low high along_low along_high
        if {$along_high < $run_low || $along_low > $run_high} continue
        if {$high < $track_low - $reach || $low > $track_high + $reach} continue
        lappend near [list $kind $low $high]
    }
    foreach track $tracks {
        set hits {}
        foreach blocker $near {
            lassign $blocker kind low high
            if {$track + $reach > $low && $track - $reach < $high} {
                dict set hits $kind 1
                if {$kind eq "power" && $track >= $low && $track <= $high} {
                    dict set hits covered 1
                }
            }
        }
        if {[dict exists $hits covered]} { incr covered }
        if {[dict exists $hits power]} { incr power_blocked }
        if {[dict exists $hits obstruction]} { incr obstruction_blocked }
        if {![dict size $hits]} { incr free }
    }

    # Collect the span's wires
    set along {}
    set used {}
    set nets {}
    set wrong_way 0
    set off_grid 0
    set track_set {}
    foreach track $tracks {
        dict set track_set $track 1
    }
    set segments [expr {[dict exists $::segments $layer_name] ? [dict get $::segments $layer_name] : {}}]
    foreach segment $segments {
        set position [lindex $segment $track_index]
        set start [lindex $segment $run_index]
        set end [lindex $segment $run_end]
        if {$position == [lindex $segment $track_end] && $start != $end} {
            if {$position < $track_low || $position > $track_high || $end <= $run_low || $start >= $run_high} continue
            lappend along [list $position $start $end]
            dict set used $position 1
            dict set nets [lindex $segment 4] 1
            if {![dict exists $track_set $position]} { incr off_grid }
        } else {
            # A wrong-way piece runs across the tracks at one place along them.
            set low [lindex $segment $track_index]
            set high [lindex $segment $track_end]
            if {$high < $track_low || $low > $track_high || $start < $run_low || $start > $run_high} continue
            incr wrong_way
            dict set nets [lindex $segment 4] 1
        }
    }

    # Count wires per cut line
    set step [$block getDbUnitsPerMicron]
    set counts {}
    set peak 0
    set peak_at $run_low
    for {set cut $run_low} {$cut <= $run_high} {incr cut $step} {
        set crossing {}
        foreach piece $along {
            lassign $piece position start end
            if {$start < $cut && $end > $cut} {
                dict set crossing $position 1
            }
        }
        set count [dict size $crossing]
        lappend counts $count
        if {$count > $peak} {
            set peak $count
            set peak_at $cut
        }
    }
    return [dict create tracks [llength $tracks] covered $covered power $power_blocked \
        obstruction $obstruction_blocked free $free used [dict size $used] wrong_way $wrong_way \
        off_grid $off_grid peak $peak peak_at $peak_at counts $counts nets [dict keys $nets]]
}

run_check channel_tracks {
    set project [file normalize [file join [file dirname [info script]] ..]]

    # Read LEFs and database
    # The database carries its own technology and masters and replaces those read from the LEFs.
    set read_lefs 1
    source [file join $project flow scripts libraries.tcl]
    set block [open_database]
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Find the macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    puts "channel_tracks: [llength $macros] macros"
    if {![llength $macros]} {
        error "the database has no macros"
    }
    set macros [lsort -command {apply {{first second} {expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}}}} $macros]

    # Find the macro row
    set row_low [$core yMax]
    set row_left [$core xMax]
    set row_right [$core xMin]
    foreach inst $macros {
        set box [$inst getBBox]
        set row_low [expr {min($row_low, [$box yMin])}]
        set row_left [expr {min($row_left, [$box xMin])}]
        set row_right [expr {max($row_right, [$box xMax])}]
    }
    set row_high [$core yMax]
    puts [format "channel_tracks: macro row %.3f to %.3f um, cut lines every 1 um from %.3f to %.3f um" \
        [microns $block $row_left] [microns $block $row_right] [microns $block $row_low] [microns $block $row_high]]

    # Find each macro's pin side
    set sides {}
    foreach inst $macros {
        set box [$inst getBBox]
        set pins_low [$box xMax]
        set pins_high [$box xMin]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_box [$iterm getBBox]
            set pins_low [expr {min($pins_low, [$pin_box xMin])}]
            set pins_high [expr {max($pins_high, [$pin_box xMax])}]
        }
        if {$pins_high - [$box xMin] < $dbu} {
            dict set sides $inst west
        } elseif {[$box xMax] - $pins_low < $dbu} {
            dict set sides $inst east
        } else {
            dict set sides $inst mixed
        }
        puts [format "channel_tracks: macro %s %s at %.3f to %.3f um, pins %s" [$inst getName] [$inst getOrient] \
            [microns $block [$box xMin]] [microns $block [$box xMax]] [dict get $sides $inst]]
    }

    # Find channels and corridor
    # A channel lies between macros whose pins face each other; the corridor lies between the last
    # macro of one bank and the first of the next, where the top of the instance name changes.
    set spans {}
    set channel_count 0
    foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
        set low [[$left getBBox] xMax]
        set high [[$right getBBox] xMin]
        if {$high <= $low} continue
        set left_bank [lindex [split [$left getName] /] 0]
        set right_bank [lindex [split [$right getName] /] 0]
        if {[dict get $sides $left] eq "east" && [dict get $sides $right] eq "west"} {
            set name "channel [incr channel_count]"
        } elseif {$left_bank ne $right_bank} {
            set name "corridor $left_bank-$right_bank"
        } else {
            set name "gap [$left getName]-[$right getName]"
        }
        lappend spans [list $name $low $high $left $right]
        puts [format "channel_tracks: %s: %.3f to %.3f um (%.3f um wide) between %s and %s" $name \
            [microns $block $low] [microns $block $high] [microns $block [expr {$high - $low}]] \
            [$left getName] [$right getName]]
    }
    if {$channel_count < 4} {
        error "$channel_count pin channels found, expected at least 4"
    }

    # Find routed signal nets
    set routed {}
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            lappend routed $net
        }
    }
    puts "channel_tracks: $signal_nets signal and clock nets, [llength $routed] with routed wires"
    if {![llength $routed]} {
        error "no signal or clock net has a routed wire"
    }

    # Decode wires over the row
    # Each point after the first of a path ends a segment on the path's current layer, which a via changes.
    set segments {}
    set layer_names {}
    set decoder [odb::dbWireDecoder]
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
    set kept 0
    set decoded 0
    set progress 0
    foreach net $routed {
        set net_id [$net getId]
        $decoder begin [$net getWire]
        set layer_name ""
        set previous {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $starts || $opcode in $vias} {
                set layer [$decoder getLayer]
                if {![dict exists $layer_names $layer]} {
                    dict set layer_names $layer [$layer getName]
                }
                set layer_name [dict get $layer_names $layer]
                if {$opcode in $starts} {
                    set previous {}
                }
                continue
            }
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } else {
                continue
            }
            if {[llength $previous] && $point ne $previous} {
                lassign $previous x1 y1
                lassign $point x2 y2
                incr decoded
                if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
                if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
                if {$y2 >= $row_low && $y1 <= $row_high && $x2 >= $row_left && $x1 <= $row_right} {
                    dict lappend segments $layer_name [list $x1 $y1 $x2 $y2 $net_id]
                    incr kept
                }
            }
            set previous $point
        }
        if {[incr progress] % 5000 == 0} {
            puts "channel_tracks: decoded $progress of [llength $routed] nets"
        }
    }
    set summary {}
    dict for {name list} $segments {
        lappend summary "$name [llength $list]"
    }
    puts "channel_tracks: $decoded wire segments, $kept over the macro row ([join $summary {, }])"
    if {!$decoded} {
        error "the routed nets hold no wire segments"
    }

    # Sort layers by direction
    set vertical_layers {}
    set horizontal_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || ![dict exists $segments [$layer getName]]} continue
        if {[$layer getDirection] eq "VERTICAL"} {
            lappend vertical_layers [$layer getName]
        } else {
            lappend horizontal_layers [$layer getName]
        }
    }
    puts "channel_tracks: vertical signal layers $vertical_layers, horizontal $horizontal_layers"

    # Read the macro obstructions
    # Only upright and mirrored placements are handled; a turned macro stops the script.
    set blockers {}
    set obstruction_layers {}
    foreach inst $macros {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} {
            error "[$inst getName] is placed $orient, which this script does not turn"
        }
        set flip_x [expr {$orient in {MY R180}}]
        set flip_y [expr {$orient in {MX R180}}]
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            set x_low [expr {$flip_x ? [$master getWidth] - [$obstruction xMax] : [$obstruction xMin]}]
            set x_high [expr {$flip_x ? [$master getWidth] - [$obstruction xMin] : [$obstruction xMax]}]
            set y_low [expr {$flip_y ? [$master getHeight] - [$obstruction yMax] : [$obstruction yMin]}]
            set y_high [expr {$flip_y ? [$master getHeight] - [$obstruction yMin] : [$obstruction yMax]}]
            dict lappend blockers [$layer getName] [list obstruction [expr {[$box xMin] + $x_low}] \
                [expr {[$box yMin] + $y_low}] [expr {[$box xMin] + $x_high}] [expr {[$box yMin] + $y_high}]]
            dict set obstruction_layers [$master getName] [$layer getName] \
                [format "%.3f x %.3f" [microns $block [expr {$x_high - $x_low}]] [microns $block [expr {$y_high - $y_low}]]]
        }
    }
    dict for {master layers} $obstruction_layers {
        set text {}
        dict for {name size} $layers {
            lappend text "$name $size um"
        }
        puts "channel_tracks: obstruction $master: [join $text {, }]"
    }

    # Read the power shapes
    set power_shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    lassign [$shape getViaXY] x y
                    set boxes {}
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } else {
                    set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach box $boxes {
                    lassign $box name x_low y_low x_high y_high
                    if {$y_high < $row_low || $y_low > $row_high || $x_high < $row_left || $x_low > $row_right} continue
                    dict lappend blockers $name [list power $x_low $y_low $x_high $y_high]
                    dict incr power_shapes "[$net getName] $name"
                }
            }
        }
    }
    set text {}
    dict for {key count} $power_shapes {
        lappend text "$key $count"
    }
    puts "channel_tracks: power shapes over the macro row: [join [lsort -dictionary $text] {, }]"

    # Find the fill_out ports
    set fill_nets {}
    set fill_ports 0
    foreach bterm [$block getBTerms] {
        if {![string match fill_out* [$bterm getName]]} continue
        incr fill_ports
        if {[$bterm getNet] ne "NULL"} {
            dict set fill_nets [[$bterm getNet] getId] 1
        }
    }
    puts "channel_tracks: $fill_ports fill_out ports"

    # Measure channels and corridor
    foreach span $spans {
        lassign $span name low high left right

        # Count the facing pins' nets
        # A net is live when it reaches at least one other terminal than the macro pin.
        set facing {}
        if {[dict get $sides $left] eq "east"} { lappend facing $left }
        if {[dict get $sides $right] eq "west"} { lappend facing $right }
        set live {}
        set live_by {}
        foreach inst $facing {
            dict set live_by [$inst getName] {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                    dict set live [$net getId] 1
                    dict set live_by [$inst getName] [$net getId] 1
                }
            }
        }
        set text {}
        dict for {macro ids} $live_by {
            lappend text "[dict size $ids] on $macro"
        }
        puts "channel_tracks: $name nets: [dict size $live] live on the macro pins facing it\
            ([expr {[llength $text] ? [join $text {, }] : "no macro pins face it"}])"

        # Measure each vertical layer
        set peak_sum 0
        set free_sum 0
        set tracks_sum 0
        set cut_sums {}
        set span_nets {}
        foreach layer_name $vertical_layers {
            set figures [measure_span $block $layer_name $low $high $row_low $row_high]
            dict with figures {}
            set layer_fill 0
            foreach id $nets {
                if {[dict exists $fill_nets $id]} { incr layer_fill }
            }
            puts [format "channel_tracks: %s %s: tracks %d, blocked by power %d, by obstruction %d, free %d, used %d,\
                peak %d at y %.3f um, peak/free %.3f, peak/tracks %.3f, wrong-way %d, off-grid %d, nets %d (%d fill_out)" \
                $name $layer_name $tracks $power $obstruction $free $used $peak [microns $block $peak_at] \
                [expr {$free ? double($peak) / $free : 0.0}] [expr {$tracks ? double($peak) / $tracks : 0.0}] \
                $wrong_way $off_grid [llength $nets] $layer_fill]
            incr peak_sum $peak
            incr free_sum $free
            incr tracks_sum $tracks
            if {![llength $cut_sums]} {
                set cut_sums $counts
            } else {
                set cut_sums [lmap sum $cut_sums count $counts {expr {$sum + $count}}]
            }
            foreach id $nets {
                dict set span_nets $id 1
            }
        }

        # Sum the layers
        set routed_fill 0
        foreach id [dict keys $span_nets] {
            if {[dict exists $fill_nets $id]} { incr routed_fill }
        }
        set joint_peak [tcl::mathfunc::max {*}$cut_sums]
        puts [format "channel_tracks: %s summary: nets %d live on facing macro pins, %d with wires in it (%d fill_out),\
            peak %d (sum of layer peaks; %d on one cut line), tracks free %d of %d, fraction used %.3f of free, %.3f of all" \
            $name [dict size $live] [dict size $span_nets] $routed_fill $peak_sum $joint_peak $free_sum $tracks_sum \
            [expr {$free_sum ? double($peak_sum) / $free_sum : 0.0}] [expr {$tracks_sum ? double($peak_sum) / $tracks_sum : 0.0}]]
    }

    # Measure horizontal layers over macros
    # Layers that the macros obstruct throughout are left out.
    foreach inst $macros {
        set box [$inst getBBox]
        foreach layer_name $horizontal_layers {
            set figures [measure_span $block $layer_name [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            dict with figures {}
            if {$obstruction == $tracks} continue
            puts [format "channel_tracks: over %s %s: tracks %d, blocked by power %d, free %d, used %d,\
                peak %d at x %.3f um, peak/free %.3f" [$inst getName] $layer_name $tracks $power $free $used \
                $peak [microns $block $peak_at] [expr {$free ? double($peak) / $free : 0.0}]]
        }
    }

    # Measure layers beside the corridor
    foreach span $spans {
        lassign $span name low high left right
        if {![string match corridor* $name]} continue
        foreach inst [list $left $right] {
            set box [$inst getBBox]
            foreach layer_name $vertical_layers {
                set figures [measure_span $block $layer_name [$box xMin] [$box xMax] [$box yMin] $row_high]
                dict with figures {}
                puts [format "channel_tracks: beside %s, over %s %s: tracks %d, under a power shape %d,\
                    blocked by power %d, by obstruction %d, free %d, used %d, peak %d" $name [$inst getName] \
                    $layer_name $tracks $covered $power $obstruction $free $used $peak]
            }
        }
    }
}
