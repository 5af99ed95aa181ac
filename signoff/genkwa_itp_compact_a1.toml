include = ["signoff/genkwa_itp_compact.limits.toml", "signoff/genkwa_itp_common.toml", "signoff/genkwa_itp_compact_feed.toml"]
name = "genkwa_itp-compact-a1"
design = "eco/a1_design.json"
patience = 4

# Revision A1 of the compact derivative: the metal-only change on the routed compact database, built by
# make a1 OUTLINE=compact from the same patches and ECO scripts as A1 on A0
[vars]
odb = "build/compact/a1/final.odb"
gds = "build/compact/a1/final.gds"

# The reference netlist is the patched RTL synthesized again (A1's, as the compact takes A0's netlist)
[files]
synth = "build/compact/a1/1_synth.v"
odb = "$odb"
gds = "$gds"

# Cells, their places, fill, pins and outline stay as in the compact
# M1 is held by the GDS XOR (make xor OUTLINE=compact), as for A1 on A0: every new V1 on a spare pin has an
# M1 pad, which would count as an M1 change even where the pad lies inside the pin.
[frozen]
start = "build/compact/flow/final.odb"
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
