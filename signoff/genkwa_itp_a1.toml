include = ["signoff/genkwa_itp.limits.toml", "signoff/genkwa_itp_common.toml", "signoff/genkwa_itp_feed.toml"]
name = "genkwa_itp-a1"
design = "eco/a1_design.json"
patience = 4

# Revision A1: the metal-only change on the routed A0 database
[vars]
odb = "build/a1/final.odb"
gds = "build/a1/final.gds"

# The reference netlist is the patched RTL synthesized again
[files]
synth = "build/a1/1_synth.v"
odb = "$odb"
gds = "$gds"

# Cells, their places, fill, pins and outline stay as in A0
# M1 is held by the GDS XOR (make xor) instead of a layer entry here, since every new V1 on a spare pin
# has an M1 pad and would count as an M1 change even where the pad lies inside the pin.
[frozen]
start = "build/flow/final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "A1 reconnects spare and tie cells in metal only"

# No cell is added, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/genkwa_itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/genkwa_itp_shift.sdc"]
