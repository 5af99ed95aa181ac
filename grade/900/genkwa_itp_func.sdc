# Genkwa-ITP 900 MHz grade, functional mode
# As the 800 MHz functional mode (flow/constraints/genkwa_itp_func.sdc) with a 1.111 ns core clock and
# the crossing bound of one core period.

set core_period 1111
set fabric_period 2500
set crossing_bound 1111
source flow/constraints/genkwa_itp_clocks.sdc

# Scan off
# The scan enable is low outside shift, so no scan data input carries a functional path.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low outside test, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/genkwa_itp_ports.sdc

# Scan chains
# The chains carry no data in functional mode; their ports keep the 800 MHz grade's 500 ps budget.
set scan_core_budget 500
set scan_fabric_budget 1000
source flow/constraints/genkwa_itp_scan.sdc
