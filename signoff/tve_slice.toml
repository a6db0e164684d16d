include = "signoff/tve_slice.limits.toml"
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

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# the top's memories, which the slice's bench simulates around it
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# port budgets, one set for all four positions (derived in the constraints and the physical plan)
[[timing.port]]
name = ["pt_valid", "pt_data*", "bw_dn_credit", "be_dn_credit", "rst_n"]
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = ["pt_ready"]
modes = ["func"]
output_pct = [0, 30]

[[timing.port]]
name = ["bw_up_*", "be_up_*"]
modes = ["func"]
output_pct = [0, 20]

[[timing.port]]
name = ["bw_dn_valid", "bw_dn_data*", "be_dn_valid", "be_dn_data*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["rec_valid", "rec_data*", "rec_ready"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func", "shift"]
input_pct = [0, 25]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# scan flops, chains and the clock gates' test enables are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flow/scripts/scan_swap.tcl and scan_stitch.tcl swap the flops and stitch the chains; scan_en is low in the functional mode"
