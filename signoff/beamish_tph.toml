include = ["signoff/beamish_tph.limits.toml", "signoff/common.toml", "signoff/$variant.toml"]
design = "$design"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
