# Genkwa-ITP detailed route

source flow/scripts/common.tcl
set ::clock_tree_built 1
open_stage 11_grt
file mkdir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Route on M2 to M7, every V1 pad inside its M1 pin
# The router stops after 30 passes, since a run that has not converged by then will not.
# Revision A1 reconnects spare and tie pins in metal above M1. A V1 pad that reaches past its pin is M1
# metal of the route, so A1 could neither drop nor add such a via without changing M1, while a pad
# inside the pin merges with the cell's own M1 (about a quarter of them reached past it in run r07).
detailed_route -droute_end_iter 30 -save_guide_updates \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $build_dir/reports/12_route_drc.rpt -verbose 1

# Count what is left
set markers 0
if {[file exists $build_dir/reports/12_route_drc.rpt]} {
    set report [open $build_dir/reports/12_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "route: $markers violations left"
if {$markers} {
    error "detailed routing left $markers violations, see $build_dir/reports/12_route_drc.rpt"
}
save_stage 12_route
