# Genkwa-ITP clock tree

source flow/scripts/common.tcl
set ::env(CORNER) {SS FF}
open_stage 9_place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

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

# Count the tree
set counts {clkbuf 0 delaybuf 0 clkload 0}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName] -> kind]} {
        dict incr counts $kind
    }
}
puts [format "cts: %d tree buffers (%d of them balance buffers), %d delay buffers, %d dummy loads" \
    [dict get $counts clkbuf] $balance_buffers [dict get $counts delaybuf] [dict get $counts clkload]]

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
optimize_mirroring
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
