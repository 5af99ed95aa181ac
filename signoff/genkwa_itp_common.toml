# Genkwa-ITP sign-off settings of both revisions and the 900 MHz grade

# SRAM model whose write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Port drivers and loads of the interface
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports carry no data in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets, and the scan ports get 4 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Bus bits that the register file does not use
[[allow]]
what = "unread_input"
# hwdata bits 2 to 31, one by one: CTRL and COMMAND read bits 0 and 1, which stay checked.
names = ["ahb_htrans[0]",
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; no register has more than two writable bits, so hwdata bits 31:2 are never read"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous fabric reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_fabric_reset_sync.stage2"]
reason = "each domain's synchronized reset is seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["status_init_done_q", "u_ahb_regs.lookup_enable_q", "u_ahb_regs.update_enable_q"]
reason = "static status and enable levels through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.snapshot_request_q", "u_ahb_regs.clear_request_q", "u_events.snapshot_ack_q", "u_events.clear_ack_q"]
reason = "toggle handshakes; each toggle changes once per command and is held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_events.counter_snapshot_q", "u_events.reserved_snapshot_q", "u_events.status_snapshot_q"]
to = ["u_ahb_regs.hrdata_q"]
reason = "the snapshot holding register is stable while SNAPSHOT_VALID, which follows the synchronized acknowledge, lets it into the read data"

# Forced update reads across core resets: both ports stream into bank 0 against a half-full queue, a core
# reset lands in that contention, and the arbitration after each reset is checked cycle by cycle
[[extra_bench]]
top = "genkwa_itp_forced_read_tb"
files = ["tb/models/fakeram_256x128.v", "tb/itp_model.sv", "tests/bench/genkwa_itp_forced_read_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
