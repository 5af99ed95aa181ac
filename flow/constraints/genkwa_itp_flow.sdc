# Genkwa-ITP layout constraints

set core_period 1250
set fabric_period 2500
set crossing_bound 1250
source flow/constraints/genkwa_itp_clocks.sdc
source flow/constraints/genkwa_itp_ports.sdc

# Scan ports
# Layout times the shift paths at the functional clocks with the scan controls left free, so each scan port
# gets 40% of its clock's period, the share that the 4 ns budget takes of the 10 ns shift period.
set scan_core_budget 500
set scan_fabric_budget 1000
source flow/constraints/genkwa_itp_scan.sdc

# The tester drives scan_en and scan_mode on the core shift clock, and the fabric flops they reach
# are held to the crossing bound.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
