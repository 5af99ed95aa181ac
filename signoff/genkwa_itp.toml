include = ["signoff/genkwa_itp.limits.toml", "signoff/genkwa_itp_common.toml", "signoff/genkwa_itp_feed.toml"]
design = "design.json"
patience = 4

# The database under judgement; a placed one serves structure and crossings
[vars]
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[files]
synth = "build/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/genkwa_itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/genkwa_itp_shift.sdc"]
