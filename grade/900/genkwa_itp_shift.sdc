# Genkwa-ITP 900 MHz grade, scan shift mode
# As the 800 MHz shift mode (flow/constraints/genkwa_itp_shift.sdc): both clocks at 10 ns; only the
# crossing bound follows the grade's core period.

set core_period 10000
set fabric_period 10000
set crossing_bound 1111
source flow/constraints/genkwa_itp_clocks.sdc

# Scan mode is static through a test and holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

source flow/constraints/genkwa_itp_ports.sdc

# Scan enable
# scan_en is left free, so that the SE pin of every flop, behind the scan_en tree, has a timing check, and
# the functional inputs it selects for capture are timed too. The tester drives it on the core shift clock
# with the interface's 4 ns budget, as the layout constraints do.
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# The fabric flops that scan_en reaches keep the crossing bound inside the block, counted after the 4 ns
# outside; as for every core to fabric path, the asynchronous clocks leave them no hold relation.
set_max_delay -ignore_clock_latency [expr {4000 + $crossing_bound}] -from [get_ports scan_en] -to [get_clocks fabric_clk]

# Scan chains
set scan_core_budget 4000
set scan_fabric_budget 4000
source flow/constraints/genkwa_itp_scan.sdc
