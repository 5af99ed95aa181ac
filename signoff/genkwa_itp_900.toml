include = ["signoff/genkwa_itp_900.limits.toml", "signoff/genkwa_itp_common.toml", "signoff/genkwa_itp_feed.toml"]
name = "genkwa_itp-900"
design = "grade/900/design.json"
patience = 4

# The 900 MHz grade's database, built by make GRADE=900
[vars]
odb = "build/g900/flow/final.odb"
gds = "build/g900/flow/final.gds"

[files]
synth = "build/g900/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

# Modes at the grade's core clock
[[mode]]
name = "func"
sdc = ["grade/900/genkwa_itp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/900/genkwa_itp_shift.sdc"]
