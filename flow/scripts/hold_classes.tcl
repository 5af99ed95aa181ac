# Genkwa-ITP hold path classes

# Clock group of a register clock pin: the nearest clock gate above it through tree buffers, or the root
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return root
}

# Class of one hold path from its launch and capture pins
proc hold_class {start_pin end_pin} {
    set end [sta::sta_to_db_pin $end_pin]
    set end_inst [$end getInst]
    set start [sta::sta_to_db_pin $start_pin]
    if {$start eq "NULL" || $end eq "NULL"} {
        return port
    }
    set start_inst [$start getInst]
    set start_clock [$start_inst findITerm CLK]
    set end_clock [$end_inst findITerm CLK]
    if {$start_clock eq "NULL" || $end_clock eq "NULL"} {
        return "functional, SRAM or latch"
    }
    set scan [expr {[[$end getMTerm] getName] eq "SI" ? "scan hop" : "functional"}]
    if {[$start_clock getNet] eq [$end_clock getNet]} {
        return "$scan within one leaf"
    }
    if {[clock_group $start_clock] eq [clock_group $end_clock]} {
        return "$scan between leaves of one clock group"
    }
    return "$scan between clock groups"
}

# Classify every hold path under the margin in one scene, and split each miss into skew and derate
# The skew is how much later the capture clock arrives than the launch clock with the derates off. The
# derate cost is the slack that the early and late derates take: on the clock paths below the point that
# launch and capture share (the shared part is credited back by reconvergence pessimism removal), and
# 5% of the data path.
proc report_hold_classes {label scene margin csv_file} {
    if {![sta::crpr_enabled]} {
        error "clock reconvergence pessimism removal is off"
    }
    puts "hold: $label, scene $scene, paths under [format %.1f $margin] ps, reconvergence pessimism removal on"
    set rows {}
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        lappend rows [list [get_full_name $start] [get_full_name $end] [hold_class $start $end] \
            [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end clk_skew]]]
    }

    # The same endpoints without derates
    unset_timing_derate
    set nominal {}
    foreach row $rows {
        set end [lindex $row 1]
        set path_end [lindex [find_timing_paths -path_delay min -scenes $scene -to [get_pins $end]] 0]
        dict set nominal $end [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end clk_skew]]]
    }

    set channel [open $csv_file w]
    puts $channel "class,launch,capture,slack_ps,nominal_slack_ps,capture_late_ps,derate_cost_ps"
    set classes {}
    foreach row $rows {
        lassign $row start end class slack skew
        lassign [dict get $nominal $end] nominal_slack nominal_skew
        set late [expr {-$nominal_skew}]
        set derate [expr {$nominal_slack - $slack}]
        puts $channel [format "%s,%s,%s,%.2f,%.2f,%.2f,%.2f" $class $start $end $slack $nominal_slack $late $derate]
        if {![dict exists $classes $class]} {
            dict set classes $class {count 0 worst 1e9 sum_miss 0.0 sum_skew 0.0 sum_derate 0.0}
        }
        dict with classes $class {
            incr count
            set worst [expr {min($worst, $slack)}]
            set sum_miss [expr {$sum_miss + $margin - $slack}]
            set sum_skew [expr {$sum_skew + $late}]
            set sum_derate [expr {$sum_derate + $derate}]
        }
    }
    close $channel
    puts [format "hold: %-46s %6s %9s %10s %9s %11s" class paths "worst ps" "mean miss" "mean skew" "derate cost"]
    dict for {class values} $classes {
        dict with values {
            puts [format "hold: %-46s %6d %9.1f %10.1f %9.1f %11.1f" $class $count $worst \
                [expr {$sum_miss / $count}] [expr {$sum_skew / $count}] [expr {$sum_derate / $count}]]
        }
    }
    puts "hold: [llength $rows] paths under the margin, listed in $csv_file"

    # Put the derates back as the SDC has them
    global flow_sdc
    read_constraints $flow_sdc
}
