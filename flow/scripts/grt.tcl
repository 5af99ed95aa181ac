# Genkwa-ITP global route

source flow/scripts/common.tcl
set ::env(CORNER) {SS FF}
set ::clock_tree_built 1
open_stage 10_cts
file mkdir $build_dir/reports

# Route globally
# Signals stay on M2 to M7 and the tree on M4 to M7, below the M8 and M9 supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $build_dir/reports/11_grt_congestion.rpt

# Repair on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Slew gets a margin, since high-fanout nets such as the scan enable branches came out of extraction
# up to 8% above their Liberty limit (run r06).
# GRT_SLEW_MARGIN (the compact) raises it and repeats the repair after the second hold round. In the
# compact's denser strip the detailed route took pins up to 34% above this estimate (267 to 358 ps on a
# scan input 150 um from its port buffer, run r21), and the second round's reroute lengthened a net that
# the first repair had passed (311 ps estimated, 376 ps routed). Without the setting the repair is as
# released.
set slew_margin [expr {[info exists ::env(GRT_SLEW_MARGIN)] ? $::env(GRT_SLEW_MARGIN) : 15}]
set final_slew_repair [info exists ::env(GRT_SLEW_MARGIN)]
# Hold repair may use the HB delay cells, as after the tree.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
global_route -end_incremental -verbose

# Repair hold again on the rerouted wires
# The first round's reroute and the extracted wires took up to 15 ps of hold from the paths it repaired.
# A margin of 25 ps ran out of buffers (RSZ-0060 after 3,853); the few hops that extraction takes
# below zero are left to the ECO on the routed block.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
if {$final_slew_repair} {
    repair_design -slew_margin $slew_margin
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build_dir/reports/11_grt_congestion_repair.rpt
global_connect

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this reports nothing to repair.
check_antennas

# Checks on the routed guides
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
check_spares
check_supplies 1
check_constraints
report_design_area
save_stage 11_grt
