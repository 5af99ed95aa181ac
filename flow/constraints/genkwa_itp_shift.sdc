# Genkwa-ITP scan shift mode

set core_period 10000
set fabric_period 10000
set crossing_bound 1250
source flow/constraints/genkwa_itp_clocks.sdc

# Scan on
# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan mode holds every clock gate open while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

source flow/constraints/genkwa_itp_ports.sdc

# Scan chains
set scan_core_budget 4000
set scan_fabric_budget 4000
source flow/constraints/genkwa_itp_scan.sdc
