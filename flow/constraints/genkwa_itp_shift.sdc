# Genkwa-ITP scan shift mode

set core_period 10000
set fabric_period 10000
set crossing_bound 1250
source flow/constraints/genkwa_itp_clocks.sdc

# Scan mode is static through a test and holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

source flow/constraints/genkwa_itp_ports.sdc

# Scan enable
# scan_en is left free, so that its network (the SE pin of every flop, behind the scan_en tree) has setup
# and hold checks, and the functional inputs it selects for capture are timed too. The tester drives it
# against both shift clocks with the interface's 4 ns budget, so each domain's flops are timed against
# their own clock.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
# A scan_en change launched against one clock and captured by the other domain's flops is the same tester
# event that the capturing domain's own launch times, so the crossing pairs through scan_en are no paths.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Scan chains
set scan_core_budget 4000
set scan_fabric_budget 4000
source flow/constraints/genkwa_itp_scan.sdc
