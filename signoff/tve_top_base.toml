include = ["signoff/tve_top.limits.toml", "signoff/tve_top.bumps.toml", "signoff/tve_top.common.toml"]
name = "tve_top"
design = "designs/tve_top.json"
patience = 4

[files]
synth = "build/tve_top/synth.v"
odb = "build/base/tve_top/final.odb"
gds = "build/base/tve_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tve_top.shift.sdc"]

[[macro]]
name = "tve_slice"
lef = "build/base/tve_slice/views/tve_slice.lef"
gds = "build/base/tve_slice/final.gds"
lib = { slow = "build/base/tve_slice/views/tve_slice_slow.lib", typical = "build/base/tve_slice/views/tve_slice_typical.lib", fast = "build/base/tve_slice/views/tve_slice_fast.lib" }
report = "build/signoff/base_tve_slice/report.json"
