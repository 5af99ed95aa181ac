# Genkwa-ITP timing report of one corner

source flow/scripts/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "9_place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set read_lefs 0
source flow/scripts/libraries.tcl
puts "timing: $stage, mode $mode, corner $corner"
read_db $build_dir/$stage.odb
set_cell_limits

# Propagated clocks once the database holds a tree
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set ::clock_tree_built 1
        break
    }
}
read_constraints $::mode_sdc_dir/genkwa_itp_$mode.sdc
set_parasitics

# Extracted parasitics when a SPEF is given, else wires estimated from the placement
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "timing: parasitics from $::env(SPEF), clocks propagated"
} else {
    estimate_parasitics -placement
    puts "timing: parasitics estimated from the placement, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
}

# Logic levels of a path: the combinational cells from its startpoint on
proc logic_levels {pins} {
    set levels 0
    foreach pin $pins {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
            incr levels
        }
    }
    return $levels
}

# Describe a path by its startpoint and endpoint
# The path's pins run from the endpoint back through the clock tree, so only those up to the startpoint count.
proc describe {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set pins [[$path_end path] pins]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
    if {$index < 0} {
        error "startpoint $start is not on its path"
    }
    return [format "%9.1f  %3d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [logic_levels [lrange $pins 0 $index]] \
        $start [get_full_name [$path_end pin]]]
}

# Worst, total and failing slack of each group
proc report_group {group min_max} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set total 0.0
    foreach path_end $ends {
        set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
    }
    set worst [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count 1 -sort_by_slack]
    set worst_slack [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
    puts [format "timing: %-4s %-14s worst %9s ps, total %10.1f ps, %6d failing endpoints" \
        $min_max $group $worst_slack $total [llength $ends]]
}

set groups [lmap group [sta::path_group_names] {expr {$group in {core_clk fabric_clk} || [string match *delay* $group] ? $group : [continue]}}]
if {$corner eq "FF"} {
    foreach group $groups {
        report_group $group min
    }
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
} else {
    foreach group $groups {
        report_group $group max
    }

    # Lookup response second_valid registers
    # The runner-up change of the A1 revision adds gates ahead of these, so their slack is watched.
    foreach port [get_ports lookup*_resp_second_valid] {
        foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
            if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
            set data [get_pins -of_objects $cell -filter "name == D"]
            set path_end [lindex [find_timing_paths -to $data -path_delay max -group_path_count 1] 0]
            puts [format "timing: second_valid register %s (%s) setup slack %.1f ps" \
                [get_full_name $cell] [get_full_name $port] [sta::time_sta_ui [$path_end slack]]]
        }
    }

    # Lookup response registers fed by the slot counters
    # The A1 runner-up change taps the counter bits of both banks' results, so every response register
    # that those bits reach keeps 50 ps of setup slack at SS.
    set fed 0
    set worst_slack 1e9
    set worst_register ""
    set response_registers [get_cells -filter "ref_name =~ SDFH*" u_lookup_port*/resp_*]
    foreach cell $response_registers {
        set data [get_pins -of_objects $cell -filter "name == D"]
        set counter_fed 0
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[regexp {^u_bank[01]/result_data_q\[(\d+)\]} [get_full_name $start] -> bit] && $bit % 50 >= 46 && $bit % 50 <= 48} {
                set counter_fed 1
                break
            }
        }
        if {!$counter_fed} continue
        incr fed
        set slack [sta::time_sta_ui [[lindex [find_timing_paths -to $data -path_delay max -group_path_count 1] 0] slack]]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_register [get_full_name $cell]
        }
    }
    if {!$fed} {
        error "no lookup response register is fed by a slot counter"
    }
    puts [format "timing: counter-fed response registers %d of %d, worst setup slack %.1f ps at %s" \
        $fed [llength $response_registers] $worst_slack $worst_register]

    # Worst path of each critical class
    set srams [get_cells -filter "ref_name == fakeram_256x128" *]
    set sram_controls [get_pins -of_objects $srams -filter "name =~ addr_in* || name == we_in || name == ce_in"]
    set forward_registers [get_cells -filter "ref_name =~ SDFH*" u_bank*/compute_forward_q*]
    set classes [list \
        "SRAM read" [list -from $srams] \
        "SRAM address and control" [list -to $sram_controls] \
        "SRAM write data" [list -to [get_pins -of_objects $srams -filter "name =~ wd_in*"]] \
        "forward select" [list -to $forward_registers] \
        "forward data" [list -from $forward_registers] \
        "fill input half" [list -from [get_ports fill_in*]] \
        "fill output half" [list -to [get_ports fill_out*]] \
        "lookup inputs" [list -from [get_ports -filter "direction == input" lookup*]] \
        "lookup outputs" [list -to [get_ports -filter "direction == output" lookup*]]]
    foreach {class selector} $classes {
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$selector] 0]
        if {$path_end eq ""} {
            error "no path in class $class"
        }
        puts "timing: class [format %-25s $class] [describe $path_end]"
    }

    # Worst paths by endpoint
    puts "timing: worst paths (slack ps, logic levels, startpoint -> endpoint)"
    foreach group $groups {
        foreach path_end [find_timing_paths -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack] {
            puts "  [describe $path_end]"
        }
    }
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
}

# Vt mix
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
puts [format "timing: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
