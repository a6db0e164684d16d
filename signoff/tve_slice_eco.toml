include = ["signoff/tve_slice.limits.toml", "signoff/tve_slice.common.toml"]
name = "tve_slice"
design = "build/eco/designs/tve_slice.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/tve_slice/final.odb"
gds = "build/eco/tve_slice/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tve_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tve_slice.shift.sdc", "flow/constraints/tve_slice_eco.shift.sdc"]

# a metal-only change: every cell of the base in its place, fill included, and only wires changed
[frozen]
start = "build/base/tve_slice/final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.2 rewires spare cells of the 1.2 base, whose base layers are fixed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# about four times the nets that the patch changes, for the neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 150

[[crossing]]
scheme = "synchroniser"
from = ["spare_x15_y15_sdfhx1_1"]
to = ["spare_ring_station_sdfhx1_2"]
reason = "the reload request (reload_request, on a spare flop) into ring_clk through two spare flops, the first cleared by ring_rst_n"
