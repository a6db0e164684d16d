include = ["signoff/tve_top.limits.toml", "signoff/tve_top.bumps.toml", "signoff/tve_top.common.toml"]
name = "tve_top"
design = "build/eco/designs/tve_top.json"
patience = 4

[files]
synth = "build/eco/top_synth.v"
odb = "build/eco/tve_top/final.odb"
gds = "build/eco/tve_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tve_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tve_top.shift.sdc"]

[[macro]]
name = "tve_slice"
lef = "build/eco/tve_slice/views/tve_slice.lef"
gds = "build/eco/tve_slice/final.gds"
lib = { slow = "build/eco/tve_slice/views/tve_slice_slow.lib", typical = "build/eco/tve_slice/views/tve_slice_typical.lib", fast = "build/eco/tve_slice/views/tve_slice_fast.lib" }
report = "build/signoff/eco_tve_slice/report.json"

# The top's own netlist and wiring stay as in the 1.2 base; only the slice's views change.
# The start is the base written as DEF (make eco-top-start): signoff stops on a start
# database that equals the final one byte for byte, and the top's does.
[frozen]
start = "build/eco/tve_top/base.def"
keep = ["base_layers", "pins", "outline", "netlist"]
reason = "release 1.2 changes only the slices, which the top takes as macros"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
