include = ["signoff/tve_slice.limits.toml", "signoff/tve_slice.common.toml"]
design = "designs/tve_slice.json"

[files]
synth = "build/tve_slice/synth.v"
odb = "build/tve_slice/final.odb"
gds = "build/tve_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tve_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tve_slice.shift.sdc"]
