# Genkwa-ITP functional mode

set core_period 1250
set fabric_period 2500
set crossing_bound 1250
source flow/constraints/genkwa_itp_clocks.sdc

# Scan off
# The scan enable is low outside shift, so no scan data input carries a functional path.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low outside test, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]

source flow/constraints/genkwa_itp_ports.sdc

# Scan chains
# The chains carry no data in functional mode, so their ports get a loose
# budget that keeps every port timed.
set scan_core_budget 500
set scan_fabric_budget 1000
source flow/constraints/genkwa_itp_scan.sdc
