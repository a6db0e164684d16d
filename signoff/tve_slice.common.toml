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
name = ["pt_valid", "pt_data*", "rst_n"]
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
name = ["bw_dn_valid", "bw_dn_limit", "bw_dn_data*", "be_dn_valid", "be_dn_limit", "be_dn_data*"]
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

# clock-domain crossings of the ring station
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_in.order_error", "u_ring_station.g_handshake.acknowledge", "u_ring_station.g_handshake.request", "u_ring_station.g_handshake.g_reload.reload_request"]
reason = "status bits into ring_clk, the write handshake's request and acknowledge toggles and the reload request after rst_n, each through two flops of tve_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_station.g_handshake.u_ring_reset_sync.meta"]
reason = "the ring reset reaches the clk domain only through tve_sync, which tells the station that the ring restarted"

[[crossing]]
scheme = "qualified"
from = ["u_ring_station.ring_frame_log2", "u_ring_station.ring_edge_log2", "u_ring_station.ring_threshold", "u_ring_station.ring_vertex_bits"]
to = ["u_ring_station.frame_log2", "u_ring_station.edge_log2", "u_ring_station.threshold", "u_ring_station.vertex_bits"]
reason = "the ring copies stay still while a request toggle is pending, and the clk copies load only when the synchronized request differs from the acknowledge"

# fields that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["pt_data[38]", "pt_data[39]", "pt_data[40]", "pt_data[41]", "pt_data[42]", "pt_data[43]", "pt_data[44]", "pt_data[45]", "pt_data[46]", "pt_data[47]", "pt_data[48]", "pt_data[49]", "pt_data[50]", "pt_data[51]", "pt_data[52]", "pt_data[53]", "pt_data[54]", "pt_data[55]", "pt_data[56]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]"]
reason = "lane beat bits 63:38 are reserved (interface, Lane beat)"

[[allow]]
what = "constant_output"
names = ["rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]"]
reason = "record bits 61:51 are reserved and sent as zero (interface, Records)"
