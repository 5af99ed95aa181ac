# Genkwa-ITP routed ECO trial

source flow/scripts/common.tcl
source flow/scripts/eco_route.tcl
set ::env(CORNER) {SS FF}
set ::clock_tree_built 1
open_stage 12_route
file mkdir $build_dir/reports
foreach view {SS FF} {
    read_spef -corner $view $build_dir/12_route.spef
}

# Scan inputs with the least hold slack
set buffer_count 6
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$path_end pin]]
    if {[string match */SI $pin]} {
        lappend endpoints $pin
    }
    if {[llength $endpoints] == $buffer_count} break
}
if {[llength $endpoints] < $buffer_count} {
    error "eco_trial: found [llength $endpoints] scan inputs among the hold paths, expected $buffer_count"
}

# Insert a buffer in front of each
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set before [placement_snapshot]
global_route -start_incremental
set index 0
foreach pin_name $endpoints {
    incr index
    set flop [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
    lassign [$flop getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_trial_buffer_$index -net_name eco_trial_net_$index
    puts "eco_trial: eco_trial_buffer_$index drives $pin_name"
}

# Place the new cells, and check that no other cell moved
set new_names [place_new_cells $before]
set moved [expr {[llength [changed_cells $before]] - [llength $new_names]}]
puts "eco_trial: [llength $new_names] cells inserted, $moved other cells moved"
if {$moved} {
    error "eco_trial: legalizing the new cells moved $moved other cells"
}

# Route the changed nets within the bound
set minutes [expr {[info exists ::env(ECO_TRIAL_MINUTES)] ? $::env(ECO_TRIAL_MINUTES) : 40}]
lassign [route_changed_nets $before $build_dir/reports/13_eco_trial_drc.rpt] markers seconds
puts "eco_trial: detailed route on [thread_count] threads: $markers violations in $seconds s (bound $minutes min)"
if {$markers} {
    error "eco_trial: the route left $markers violations, see $build_dir/reports/13_eco_trial_drc.rpt"
}
if {$seconds > 60 * $minutes} {
    error "eco_trial: the route took $seconds s, over the bound of $minutes min"
}
save_stage 13_eco_trial
