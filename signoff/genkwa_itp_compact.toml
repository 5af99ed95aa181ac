include = ["signoff/genkwa_itp_compact.limits.toml", "signoff/genkwa_itp_common.toml", "signoff/genkwa_itp_compact_feed.toml"]
name = "genkwa_itp-compact"
design = "design.json"
patience = 4

# The compact derivative's database, built by make OUTLINE=compact
[vars]
odb = "build/compact/flow/final.odb"
gds = "build/compact/flow/final.gds"

[files]
synth = "build/compact/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/genkwa_itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/genkwa_itp_shift.sdc"]
