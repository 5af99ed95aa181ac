# Genkwa-ITP 900 MHz grade, layout constraints
# One SDC for placement, tree and routing: the functional clocks with the scan controls left free, so
# that repair sees the shift paths too.

set core_period 1111
set fabric_period 2500
set crossing_bound 1111
source flow/constraints/genkwa_itp_clocks.sdc
source flow/constraints/genkwa_itp_ports.sdc

# Scan ports
# The chain ports keep the functional mode's 500 ps (core) and 1,000 ps (fabric) budgets.
set scan_core_budget 500
set scan_fabric_budget 1000
source flow/constraints/genkwa_itp_scan.sdc

# Scan controls at their shift timing
# scan_en and scan_mode are constant in functional mode (sign-off holds them at 0 by case analysis) and
# change only in test, where the tester drives them on the 10 ns shift clock with a 4 ns budget (shift
# mode). Timed at the 1.111 ns functional clock with a 500 ps budget, as the 800 MHz layout SDC does,
# they would have repair spend SLVT cells and area on the 6,548 scan-enable pins. Here a path from them to
# a core_clk flop gets the shift budget and nine core periods (9.999 ns, against the shift mode's 10 ns).
# Hold stays at the same edge as without the exception (-hold 8), so hold repair still covers these
# pins. Sign-off's shift mode times the scan_en paths at 10 ns, setup and hold, at every corner, and holds
# scan_mode at 1 as a static test pin.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 4000 $scan_controls
set_input_delay {*}$core_outside -min 0 $scan_controls
set_multicycle_path -setup 9 -from $scan_controls -to [get_clocks core_clk]
set_multicycle_path -hold 8 -from $scan_controls -to [get_clocks core_clk]

# The fabric flops that the scan controls reach keep the crossing bound inside the block, counted after
# the 4 ns outside.
set_max_delay -ignore_clock_latency [expr {4000 + $crossing_bound}] -from $scan_controls -to [get_clocks fabric_clk]
