include = ["signoff/tve_top.limits.toml", "signoff/tve_top.bumps.toml"]
design = "designs/tve_top.json"
patience = 4

[files]
synth = "build/tve_top/synth.v"
odb = "build/tve_top/final.odb"
gds = "build/tve_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tve_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "tve_slice"
lef = "build/tve_slice/views/tve_slice.lef"
gds = "build/tve_slice/final.gds"
lib = { slow = "build/tve_slice/views/tve_slice_slow.lib", typical = "build/tve_slice/views/tve_slice_typical.lib", fast = "build/tve_slice/views/tve_slice_fast.lib" }

# scan flops, chains and the clock gates' test enables are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flow/scripts/scan_swap.tcl and scan_stitch.tcl swap the flops and stitch the chains; scan_en is low in the functional mode"
