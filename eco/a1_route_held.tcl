# Genkwa-ITP A1 route beside held wiring

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set read_lefs 1
source flow/scripts/libraries.tcl
source eco/a1_wires.tcl

# Read the changed block
# Every unchanged net comes as special wiring, so only the changed nets are routed.
puts "a1_route: reading $::env(A1_HELD_DEF)"
read_def $::env(A1_HELD_DEF)
set block [ord::get_db_block]
set free {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend free $net
    }
}
puts "a1_route: [llength $free] nets to route"

# Route the changed nets
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Nets that keep their wires come with route guides of their own (write_wire_guides in eco/a1_wires.tcl)
if {[info exists ::env(A1_GUIDES)]} {
    read_guides $::env(A1_GUIDES)
} else {
    global_route -verbose
}
detailed_route -droute_end_iter 30 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(A1_DRC_REPORT) -verbose 1

# Write their wires for the main session
set file [open $::env(A1_ROUTED_SHAPES) w]
set written 0
foreach net $free {
    if {[$net getWire] eq "NULL"} continue
    puts $file [list [$net getName] [read_wire $net]]
    incr written
}
close $file
puts "a1_route: wrote the wires of $written nets to $::env(A1_ROUTED_SHAPES)"
