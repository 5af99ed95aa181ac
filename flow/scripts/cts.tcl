# Genkwa-ITP clock tree

source flow/scripts/common.tcl
set ::env(CORNER) {SS FF}
open_stage 9_place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set balanced_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "balanced"}]

# Take the SRAM clock pins off the tree
# The builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops, so they
# are hung on the register tree once it exists.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# Move the clock gates to another flavour (CLOCK_GATE_VT)
# The compact's tree ends at a gated group, so SLVT gates lower the window and the mean latency with it.
if {[info exists ::env(CLOCK_GATE_VT)]} {
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(ICG\w+_ASAP7_75t_)[A-Z]+$} $name -> stem]} continue
        set master [[ord::get_db] findMaster $stem$::env(CLOCK_GATE_VT)]
        if {$master eq "NULL"} {
            error "no master $stem$::env(CLOCK_GATE_VT)"
        }
        $inst swapMaster $master
        incr swapped
    }
    puts "cts: $swapped clock gates moved to $::env(CLOCK_GATE_VT)"
}

# Build both trees
# SLVT tree buffers take about 50 ps off the insertion delay at SS (273 to 409 ps with LVT), and with it the
# derate on the unshared clock paths that hold pays for; they add about 2% to the SLVT share.
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -repair_clock_nets

# Register clock pins below a net, through tree buffers only
proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Mean late arrival at a list of pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Centre of an instance or of an instance pin in um
proc centre {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Branch of the leaf nearest to a point, and its distance in um
proc nearest_branch {leaves x y} {
    set best {}
    set best_distance 1e9
    dict for {leaf value} $leaves {
        lassign $value branch leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $branch
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

if {$balanced_tree} {
    # Find the leaf buffers and their parents
    set leaf_buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    set leaf_parents {}
    dict for {name inst} $leaf_buffers {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                dict set leaf_parents [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }

    # Split the leaf parents whose leaves lie far apart
    # The builder's H-tree ends in buffers that can drive leaves over 100 um apart, and the far leaves then see
    # 40 to 55 ps of wire (clkbuf_3_7__f_core_clk_regs in release 1.0). Where the leaves span more than 120 um
    # (width plus height), the far half moves to a copy of the buffer on the same input net.
    set splits 0
    dict for {name inst} $leaf_parents {
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[centre [$iterm getInst]]]
            }
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= 120.0 || [llength $loads] < 4} continue
        set loads [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
        set half [expr {[llength $loads] / 2}]
        set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$splits]
        set net [odb::dbNet_create $block clknet_split_$splits]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach load [lrange $loads $half end] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        dict set leaf_parents clkbuf_split_$splits $copy
        puts [format "cts: %s split, %d of its %d leaves on clkbuf_split_%d, leaves %.0f x %.0f um" \
            $name [expr {[llength $loads] - $half}] [llength $loads] $splits $width $height]
        incr splits
    }

    # Centre each leaf parent on its leaves
    # Parents 10 um or more off the centre of their leaves' bounding box move there, and so do the new copies.
    set moved 0
    dict for {name inst} $leaf_parents {
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [centre [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        lassign [centre $inst] old_x old_y
        if {abs($x - $old_x) + abs($y - $old_y) < 10.0 && [$inst getPlacementStatus] ne "NONE"} continue
        place_inst -name $name -location [list $x $y] -status PLACED
        incr moved
    }
    puts "cts: $splits leaf parents split, $moved of [dict size $leaf_parents] moved to the centre of their leaves"

    # Hang each side's SRAMs on a trunk three levels above their nearest leaf
    # The SRAM clock pins lie 40 to 130 um from the register tree. A wire that long on a tree net delays every
    # leaf behind it by up to 20 ps, so the SRAMs of each side share one trunk buffer beside the tree buffer
    # three levels above their nearest leaf, and only the trunk's own net carries the long wires. The
    # balancing below then delays the SRAMs to the registers.
    set root [[$block findBTerm core_clk] getNet]
    set leaves {}
    foreach pin [registers_below $root] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set branch [[[$iterm getInst] findITerm A] getNet]
            foreach level {1 2} {
                foreach upper [$branch getITerms] {
                    if {[$upper isOutputSignal]} {
                        set branch [[[$upper getInst] findITerm A] getNet]
                        break
                    }
                }
            }
            dict set leaves [$net getName] [list $branch {*}[centre [$iterm getInst]]]
        }
    }
    set trunks {}
    foreach entry $macro_clocks {
        lassign $entry inst net_name
        set iterm [$inst findITerm clk]
        lassign [centre $iterm] x y
        lassign [nearest_branch $leaves $x $y] best best_distance
        $iterm connect $best
        dict lappend trunks [$best getName] [get_pins [$inst getName]/clk]
    }
    set index 0
    dict for {branch pins} $trunks {
        set net [$block findNet $branch]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins -location [centre $driver] \
            -buffer_name clkbuf_sram_trunk_$index -net_name clknet_sram_trunk_$index
        puts "cts: [llength $pins] SRAM clocks on clkbuf_sram_trunk_$index beside [$driver getName]"
        incr index
    }
    set index 0
    foreach entry $macro_clocks {
        set inst [lindex $entry 0]
        lassign [centre [$inst findITerm clk]] x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [get_pins [$inst getName]/clk]] \
            -location [list $x [expr {$y - 1.0}]] -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
        incr index
    }

    # Legalize the moved buffers before timing them
    detailed_placement

    # Balance by each group's earliest and latest sink
    # The groups are the clock gates, the SRAMs and the free tree's leaf parents. All of them are brought into
    # a window 30 ps wide (late arrivals at SS) below the latest group, which keeps the skew below the 40 ps
    # bar at both corners with room for the routed wires.
    proc arrival_range {pins} {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }
    proc measure_groups {} {
        global groups ranges
        set ranges {}
        dict for {name group} $groups {
            dict set ranges $name [arrival_range [lindex $group 1]]
        }
    }
    # The builder names the buffers it adds only for delay delaybuf_*.
    proc delay_buffers_above {iterm} {
        set found {}
        set net [$iterm getNet]
        while {[set driver [driver_of $net]] ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            if {[string match delaybuf_* [$driver getName]]} {
                lappend found $driver
            }
            set net [[$driver findITerm A] getNet]
        }
        return $found
    }
    proc buffer_delay {inst} {
        set name [$inst getName]
        return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set window 30.0
    set margin 3.0

    # A bypass may take the groups below it under the window by this much, to be delayed again below
    # (CLOCK_TREE_REACH, ps). The compact's tree hangs every free register branch under one chain of the
    # builder's delay buffers, with branches up the channels 50 ps later than the rest, so no buffer of the
    # chain could go without it. SRAMs, which take their delay at their own pin, then limit no bypass.
    set reach [expr {[info exists ::env(CLOCK_TREE_REACH)] ? $::env(CLOCK_TREE_REACH) : 0.0}]

    # Gather the groups
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            dict set groups [$inst getName] [list [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
        } elseif {[$master isBlock]} {
            dict set groups [$inst getName] [list [$inst findITerm clk] [list [get_pins [$inst getName]/clk]]]
        }
    }
    set branches {}
    foreach pin [registers_below $root] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} continue
        set parent [driver_of [[[driver_of [[$inst findITerm CLK] getNet]] findITerm A] getNet]]
        dict lappend branches [$parent getName] $pin
    }
    dict for {name pins} $branches {
        dict set groups $name [list [[$block findInst $name] findITerm A] $pins]
    }
    estimate_parasitics -placement
    measure_groups

    # Find the window's top
    # A group's floor is its latest sink less every delay buffer above it; the highest floor is the lowest top
    # that bypassing delay buffers can reach.
    set top -1e9
    dict for {name group} $groups {
        set floor [lindex [dict get $ranges $name] 1]
        foreach buffer [delay_buffers_above [lindex $group 0]] {
            set floor [expr {$floor - [buffer_delay $buffer]}]
        }
        if {$floor > $top} {
            set top $floor
            set top_group $name
        }
    }
    puts [format "cts: %d balance groups, %d of them free tree branches, window top %.1f ps from %s" \
        [dict size $groups] [dict size $branches] $top $top_group]

    # Bypass delay buffers above late groups
    # Each pass removes the delay buffer above the most groups ending late, as long as every group below it
    # still ends inside the window; groups that then start under it are delayed again below.
    set bypassed 0
    while 1 {
        set candidates {}
        dict for {name group} $groups {
            if {[lindex [dict get $ranges $name] 1] <= $top + $margin} continue
            foreach buffer [delay_buffers_above [lindex $group 0]] {
                dict lappend candidates [$buffer getName] $name
            }
        }
        set best ""
        set best_count 0
        dict for {buffer_name late_groups} $candidates {
            set buffer [$block findInst $buffer_name]
            set gain [buffer_delay $buffer]
            set fits 1
            dict for {name group} $groups {
                if {$buffer ni [delay_buffers_above [lindex $group 0]]} continue
                if {$reach > 0 && [[[[lindex $group 0] getInst] getMaster] isBlock]} continue
                if {[lindex [dict get $ranges $name] 1] - $gain < $top - $window - $reach} {
                    set fits 0
                    break
                }
            }
            if {$fits && [llength $late_groups] > $best_count} {
                set best $buffer_name
                set best_count [llength $late_groups]
                set best_gain $gain
            }
        }
        if {$best eq ""} break
        puts [format "cts: bypass %s (%.1f ps) above %d late groups" $best $best_gain $best_count]
        remove_buffers [get_cells $best]
        incr bypassed
        estimate_parasitics -placement
        measure_groups
    }
    set top [tcl::mathfunc::max {*}[lmap {name range} $ranges {lindex $range 1}]]
    puts [format "cts: %d delay buffers bypassed, latest group end %.1f ps" $bypassed $top]

    # Delay the early groups
    # Each buffer ahead of the group's clock input is sized to the delay still needed, trying the SLVT sizes in
    # place (14 to 22 ps at SS). A buffer that would take the group past the window or gain nothing is removed
    # again. A group wider than the window is centred on it. Register groups go to the window's early end.
    # An SRAM goes to its late end instead, because its address and enables come from registers across the
    # block up to the pins at the macro's north end, while its read side has over 100 ps more slack (run r13).
    set sizes [lmap size {6f 12f 4f 3 16f 10 2 5 12 8 24 4} {string cat BUFx $size _ASAP7_75t_SL}]
    set balance_buffers 0

    # Balance in passes with a reach, because a buffer that takes load off a shared net speeds up the
    # other groups on that net.
    set passes [expr {$reach > 0 ? 4 : 1}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        if {$pass > 1} {
            estimate_parasitics -placement
            measure_groups
        }
        dict for {name group} $groups {
            set iterm [lindex $group 0]
            lassign [dict get $ranges $name] early late
            set lowest [expr {$top - $window - $early}]
            set highest [expr {$top - $late}]
            set late_end [expr {$highest >= $lowest && [[[$iterm getInst] getMaster] isBlock]}]
            if {$late_end} {
                set need [expr {max($highest - $margin, 0.0)}]
            } elseif {$highest >= $lowest} {
                set need [expr {max($lowest + min($margin, ($highest - $lowest) / 2.0), 0.0)}]
            } else {
                set need [expr {($highest + $lowest) / 2.0}]
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set start [get_property $pin arrival_max_rise]
            set added {}
            while {$need >= 3.0} {
                set before [get_property $pin arrival_max_rise]

                # Try the buffer at the group's input first
                # A group at the end of a long wire gains nothing there, because the buffer takes the wire's load
                # off the group's input, so with a reach the buffer is then tried beside the wire's driver.
                set locations [list [centre $iterm]]
                set upstream [driver_of [$iterm getNet]]
                if {$reach > 0 && $upstream ne ""} {
                    lappend locations [centre $upstream]
                }
                set placed 0
                foreach location $locations {
                    insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $pin] -location $location \
                        -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
                    set buffer [[driver_of [$iterm getNet]] getName]
                    set best_error 1e9
                    foreach size $sizes {
                        replace_cell $buffer $size
                        set shift [expr {[get_property $pin arrival_max_rise] - $before}]
                        set error [expr {$need > 30.0 && !$late_end ? -$shift : abs($need - $shift)}]
                        if {$shift - $need > ($late_end ? $margin : $highest - $lowest)} {
                            set error [expr {$error + 100.0}]
                        }
                        if {$error < $best_error} {
                            set best_size $size
                            set best_error $error
                            set best_shift $shift
                        }
                    }
                    if {$best_error < $need && $best_shift >= 3.0} {
                        set placed 1
                        break
                    }
                    remove_buffers [get_cells $buffer]
                }
                if {!$placed} break
                replace_cell $buffer $best_size
                incr balance_buffers
                lappend added [regsub {_ASAP7_75t_SL} $best_size {}]
                set need [expr {$need - $best_shift}]
            }
            if {[llength $added]} {
                puts [format "cts: balance %s, %.1f to %.1f ps, delayed %.1f ps (%s)" $name $early $late \
                    [expr {[get_property $pin arrival_max_rise] - $start}] [join $added {, }]]
            }
        }
    }
    estimate_parasitics -placement
    measure_groups
    set early [tcl::mathfunc::min {*}[lmap {name range} $ranges {lindex $range 0}]]
    set late [tcl::mathfunc::max {*}[lmap {name range} $ranges {lindex $range 1}]]
    puts [format "cts: %d balance buffers, all groups %.1f to %.1f ps" $balance_buffers $early $late]
} else {
    # Hang each SRAM two levels above the nearest leaf of the free register tree
    # The clock pin lies at the north end of the macro, so a buffer at the pin takes the long wire off the
    # branch, whose other leaves would otherwise see its slew. The balancing below then delays it to the registers.
    set root [[$block findBTerm core_clk] getNet]
    set free_registers [registers_below $root]
    set leaves {}
    foreach pin $free_registers {
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set branch [[[$iterm getInst] findITerm A] getNet]
                foreach upper [$branch getITerms] {
                    if {[$upper isOutputSignal]} {
                        set branch [[[$upper getInst] findITerm A] getNet]
                    }
                }
                dict set leaves [$net getName] [list $branch {*}[centre [$iterm getInst]]]
            }
        }
    }
    set index 0
    foreach entry $macro_clocks {
        lassign $entry inst net_name
        set iterm [$inst findITerm clk]
        lassign [centre $iterm] x y
        lassign [nearest_branch $leaves $x $y] best best_distance
        $iterm connect $best
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [get_pins [$inst getName]/clk]] \
            -location [list $x [expr {$y - 1.0}]] -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
        puts [format "cts: %s clock on %s through clkbuf_sram_%d, nearest leaf buffer %.1f um away" \
            [$inst getName] [$best getName] $index $best_distance]
        incr index
    }

    # Balance the gated groups and the SRAMs against the free registers
    # The builder leaves the groups behind the 56 clock gates up to 60 ps apart, which costs thousands of hold
    # buffers on the scan paths between them. Tree buffers ahead of an early gate or SRAM bring it to the
    # mean of the free registers.
    set groups {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend groups [list [$inst findITerm CLK] [registers_below [[$inst findITerm GCLK] getNet]]]
        } elseif {[$master isBlock]} {
            set iterm [$inst findITerm clk]
            lappend groups [list $iterm [list [get_pins [$inst getName]/clk]]]
        }
    }
    set step 16.0
    set balance_buffers 0
    for {set pass 0} {$pass < 3} {incr pass} {
        estimate_parasitics -placement
        set target [mean_arrival $free_registers]
        set moved 0
        foreach group $groups {
            lassign $group iterm pins
            set late [mean_arrival $pins]
            set count [expr {int(floor(($target - $late) / $step + 0.25))}]
            puts [format "cts: balance pass %d, %s at %.1f ps, %d buffers" $pass [[$iterm getInst] getName] $late $count]
            if {$count < 1} continue
            lassign [centre $iterm] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] \
                    -location [list $x $y] -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
                incr balance_buffers
            }
            incr moved
        }
        puts [format "cts: balance pass %d, free registers at %.1f ps, %d groups delayed" $pass $target $moved]
        if {!$moved} break
    }
    puts "cts: $balance_buffers balance buffers"
}

# Count the tree
set counts {clkbuf 0 delaybuf 0 clkload 0}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName] -> kind]} {
        dict incr counts $kind
    }
}
puts [format "cts: %d tree buffers (%d of them balance buffers), %d delay buffers, %d dummy loads" \
    [dict get $counts clkbuf] $balance_buffers [dict get $counts delaybuf] [dict get $counts clkload]]

# Give the SRAM clock nets the tree's spacing rule (SRAM_CLOCK_RULE=1)
# The trunks and the buffers ahead of each SRAM were cut from tree nets by insert_buffer, so a trunk cut from
# a net near the root took its non-default rule and one cut lower down took none. On the compact, bank 1's
# way-1 trunk (184 um, no rule) read 6 fF more coupling in one route than in another and put its two SRAMs
# 12 ps later at FF (run r29). Each net from an SRAM's clock pin up to the first net with a rule takes that
# rule (double spacing, default width).
if {[info exists ::env(SRAM_CLOCK_RULE)] && $::env(SRAM_CLOCK_RULE) eq "1"} {
    set ruled {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set path {}
        set net [[$inst findITerm clk] getNet]
        while {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
            lappend path $net
            set driver [driver_of $net]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            error "cts: no net with a non-default rule above [$inst getName]/clk"
        }
        set rule [$net getNonDefaultRule]
        foreach lower $path {
            $lower setNonDefaultRule $rule
            dict set ruled [$lower getName] [$rule getName]
        }
    }
    puts "cts: [dict size $ruled] SRAM clock nets take their tree's rule: [lsort [dict keys $ruled]]"
}

# Legalize the tree buffers
detailed_placement

# Time with the tree
# The port budgets count from the mean register arrival, which only the built tree gives.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Report the tree at each corner
proc report_tree {label} {
    foreach corner {SS FF} {
        puts "cts: $label, corner $corner"
        report_clock_skew -setup -scenes $corner -digits 1
        report_clock_skew -hold -scenes $corner -digits 1
        report_clock_latency -scenes $corner -digits 1
    }
}
report_tree "tree built"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold paths before any repair, with the chains in their placement order
source flow/scripts/hold_classes.tcl
report_hold_classes "tree built, chains in placement order" FF 10 $build_dir/reports/10_cts_hold_placement_order.csv

# Order the chains along the tree
# Placement stitched each chain as a west-to-east strip, so consecutive flops often hang on different
# clock-gate groups or leaves and every such hop is a hold path across the tree's skew and its derate.
# Now that the tree exists, each domain's flops are walked depth-first down it, leaves and branches taken
# nearest first, so that consecutive flops share a leaf or the branch above it; the walk is then cut into
# balanced chains. The order within the chains is free; the domains stay apart.
source flow/scripts/scan_chains.tcl
proc tree_walk {net} {
    global walk_position walk_flops
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            lappend items [list {*}[centre $inst] flop $inst]
        } elseif {![$master isBlock] && ![$master isSequential] || [string match ICG* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend items [list {*}[centre $inst] branch [$output getNet]]
                }
            }
        }
    }
    while {[llength $items]} {
        lassign $walk_position px py
        set best 0
        set best_distance 1e9
        for {set index 0} {$index < [llength $items]} {incr index} {
            lassign [lindex $items $index] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lassign [lindex $items $best] x y kind object
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend walk_flops [get_cells [$object getName]]
            set walk_position [list $x $y]
        } else {
            tree_walk $object
        }
    }
}
proc tree_order {domain} {
    global walk_position walk_flops
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set walk_position [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
    set walk_flops {}
    tree_walk [[[ord::get_db_block] findBTerm $domain] getNet]
    set expected [llength [scan_flops $domain]]
    if {[llength $walk_flops] != $expected} {
        error "$domain: the tree walk reached [llength $walk_flops] of $expected scan flops"
    }
    return $walk_flops
}
set core_order [tree_order core_clk]
set core_chains [expr {$scan_chain_count - 1}]
set total [llength $core_order]
set ordered {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    dict set ordered $chain [clean_tail [lrange $core_order $first $last] core_clk $chain]
}
dict set ordered $scan_fabric_chain [clean_tail [tree_order fabric_clk] fabric_clk $scan_fabric_chain]
set lengths [stitch_chains $ordered]
puts "cts: chains ordered along the tree, core chains [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to\
    [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]] flops, fabric chain [lindex $lengths end]"
set hops {leaf 0 group 0 other 0}
dict for {chain flops} $ordered {
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set launch [[sta::sta_to_db_inst [lindex $flops [expr {$index - 1}]]] findITerm CLK]
        set capture [[sta::sta_to_db_inst [lindex $flops $index]] findITerm CLK]
        if {[$launch getNet] eq [$capture getNet]} {
            dict incr hops leaf
        } elseif {[clock_group $launch] eq [clock_group $capture]} {
            dict incr hops group
        } else {
            dict incr hops other
        }
    }
}
puts "cts: scan hops within one leaf [dict get $hops leaf], between leaves of one clock group [dict get $hops group],\
    between clock groups [dict get $hops other]"
estimate_parasitics -placement
report_hold_classes "tree built, chains in tree order" FF 10 $build_dir/reports/10_cts_hold_tree_order.csv

# Repair setup at SS and hold at FF
# Hold gets 10 ps of margin over the SDC, for the difference to a session of one corner and to extracted wires.
set cells_before_repair [llength [$block getInsts]]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
# The platform bars every xp size for its pin access, the delay cells HB1xp67 to HB4xp67 among them.
# Each of those holds a port or SRAM path with one cell where BUFx2 takes two or three, so they are
# offered to hold repair alone.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "cts: repair added [expr {[llength [$block getInsts]] - $cells_before_repair}] cells, $hold_buffers hold buffers"

# Legalize
detailed_placement
mirror_cells
check_placement -verbose
global_connect

# Checks on the block with its tree
estimate_parasitics -placement
report_tree "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_spares
check_macros
check_supplies 1
check_constraints
report_design_area
save_stage 10_cts
