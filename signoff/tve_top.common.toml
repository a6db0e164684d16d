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

# scan flops, chains and the clock gates' test enables are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flow/scripts/scan_swap.tcl and scan_stitch.tcl swap the flops and stitch the chains; scan_en is low in the functional mode"

# lane bits the top does not read
[[allow]]
what = "unread_input"
names = ["pt_data[37]", "pt_data[38]", "pt_data[39]", "pt_data[40]", "pt_data[41]", "pt_data[42]", "pt_data[43]", "pt_data[44]", "pt_data[45]", "pt_data[46]", "pt_data[47]", "pt_data[48]", "pt_data[49]", "pt_data[50]", "pt_data[51]", "pt_data[52]", "pt_data[53]", "pt_data[54]", "pt_data[55]", "pt_data[56]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]", "pt_data[101]", "pt_data[102]", "pt_data[103]", "pt_data[104]", "pt_data[105]", "pt_data[106]", "pt_data[107]", "pt_data[108]", "pt_data[109]", "pt_data[110]", "pt_data[111]", "pt_data[112]", "pt_data[113]", "pt_data[114]", "pt_data[115]", "pt_data[116]", "pt_data[117]", "pt_data[118]", "pt_data[119]", "pt_data[120]", "pt_data[121]", "pt_data[122]", "pt_data[123]", "pt_data[124]", "pt_data[125]", "pt_data[126]", "pt_data[127]", "pt_data[165]", "pt_data[166]", "pt_data[167]", "pt_data[168]", "pt_data[169]", "pt_data[170]", "pt_data[171]", "pt_data[172]", "pt_data[173]", "pt_data[174]", "pt_data[175]", "pt_data[176]", "pt_data[177]", "pt_data[178]", "pt_data[179]", "pt_data[180]", "pt_data[181]", "pt_data[182]", "pt_data[183]", "pt_data[184]", "pt_data[185]", "pt_data[186]", "pt_data[187]", "pt_data[188]", "pt_data[189]", "pt_data[190]", "pt_data[191]", "pt_data[229]", "pt_data[230]", "pt_data[231]", "pt_data[232]", "pt_data[233]", "pt_data[234]", "pt_data[235]", "pt_data[236]", "pt_data[237]", "pt_data[238]", "pt_data[239]", "pt_data[240]", "pt_data[241]", "pt_data[242]", "pt_data[243]", "pt_data[244]", "pt_data[245]", "pt_data[246]", "pt_data[247]", "pt_data[248]", "pt_data[249]", "pt_data[250]", "pt_data[251]", "pt_data[252]", "pt_data[253]", "pt_data[254]", "pt_data[255]"]
reason = "lane beat bits 63:38 are reserved and bit 37 (switch) is 0 at the top port, set by the ingress on the slice side (interface, Lane beat)"

# clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.frames", "u_west_station.g_handshake.acknowledge", "u_west_station.g_handshake.request"]
reason = "the frame count into the east station's status, and the write handshake's request and acknowledge toggles, each through two flops of tve_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.g_pipeline[4].ring_stage[3]"]
to = ["u_west_station.g_handshake.u_ring_reset_sync.meta"]
reason = "the ring reset reaches the west station's clk domain through tve_sync; synthesis keeps one reset pipeline a destination, and pipeline 4 is the west station's"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_reset_sync.meta", "u_clock_reset.u_reset_sync.released"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer of tve_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset_sync.meta", "u_clock_reset.u_ring_reset_sync.released"]
reason = "ring_rst_n is asserted asynchronously and released through the two-flop reset synchronizer of tve_reset_sync"

[[crossing]]
scheme = "other"
from = ["u_clock_reset.g_pipeline[0].ring_stage[3]", "u_clock_reset.g_pipeline[1].ring_stage[3]", "u_clock_reset.g_pipeline[2].ring_stage[3]", "u_clock_reset.g_pipeline[3].ring_stage[3]"]
to = ["u_slice*.ring_rst_n"]
reason = "pipelines 0 to 3 carry the ring reset to slices 0 to 3; a slice takes ring_rst_n on its ring_clk registers and into its clk domain only through its station's ring reset synchronizer, listed in the slice's own configuration"


# registers that synthesis merged or renamed, so that the proof finds no partner for them
[[retimed]]
registers = ["u_west_station.ring_settled[0]", "u_merge*.divide_triple[0]", "u_merge*.divide_fivefold[0]", "u_merge*.divide_fivefold[1]", "u_merge*.divide_sevenfold[0]"]
reason = "Yosys merges registers that always hold equal values: one bit of the west station's ring_settled into the other, the low bits of the merge units' vertex dividers (divide_triple, divide_fivefold, divide_sevenfold) into the equal bits of divide_count"

# reserved record bits and the segment record's type, which the egress sends from tie cells
[[allow]]
what = "constant_output"
names = ["rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]", "rec_data[55]", "rec_data[56]", "rec_data[57]", "rec_data[58]", "rec_data[59]", "rec_data[60]", "rec_data[61]", "rec_data[112]", "rec_data[113]", "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]", "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]", "rec_data[125]", "rec_data[126]"]
reason = "bits 61:51 of the node record (rec_data[61:51]) and bits 61:51 and 49:48 of the segment record (rec_data[125:115], rec_data[113:112]) are reserved and sent as zero, and bit 62 of the segment record (rec_data[126]) is 0 because its type is always 2 (interface, Records)"
