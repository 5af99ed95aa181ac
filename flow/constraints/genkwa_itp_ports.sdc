# Genkwa-ITP port budgets

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Fetch lookup ports
set lookup_inputs [get_ports -filter "direction == input" lookup*]
set lookup_outputs [get_ports -filter "direction == output" lookup*]
set_input_delay {*}$core_outside -max 450 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 450 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Resolution ports
set resolve_inputs [get_ports resolve*]
set_input_delay {*}$core_outside -max 650 $resolve_inputs
set_input_delay {*}$core_outside -min 0 $resolve_inputs

# Fill bus
set fill_inputs [get_ports fill_in*]
set fill_outputs [get_ports fill_out*]
set_input_delay {*}$core_outside -max 600 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 500 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Clock domain crossings
# The crossing bound is one core period of the grade ($crossing_bound, set by the mode's SDC).
# Core to fabric paths end in two-flop synchronizers or read the snapshot register only while it is held, so one core period bounds them.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Fabric to core paths (enables, command toggles, reset state) end in two-flop synchronizers, so one core period bounds them.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a core to fabric path has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so a fabric to core path has no hold relation.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Reset pins
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# Both resets are asynchronous and reach only their own two-flop synchronizer, so they get the crossing bound.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n fabric_rst_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
