# main clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en is low in the functional mode. The flow (TVE_FLOW) leaves it free, so that the
# shift paths get hold repair with the functional ones
if {![info exists ::env(TVE_FLOW)]} {
  # functional mode: scan flops take D, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only while the shift clock runs, where the shift mode times it
  set_false_path -setup -from [get_ports scan_en]
}

# clock crossings
# ring_clk is asynchronous to clk and every crossing ends in a synchronizer or in data held
# stable under a toggle handshake: bound the path to one clk period so the data has settled
# before the synchronized toggle is seen
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 941
# no common edge, so hold across the crossing is left to the handshake
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# status and acknowledge back to the ring, bounded the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 941
# no common edge, so hold across the crossing is left to the handshake
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_rst_n also feeds the synchronizer of the ring reset in the clk domain: one clk period
# beyond its 2500 ps outside budget
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk] 3441

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fake memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x34 */fakeram7_128x64}]

# port electrical
set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Port budgets, the same for u_slice0 to u_slice3. Every port faces a register of the top:
# the ingress station of the lane and the last reset stage in the spine below the slice, the
# merge input and return registers below the boundary channel, and the reorder input register
# at the east end of the die. Figures at SS: a register's clock to output 70 ps, a BUFx4
# stage with 100 um of M4/M5 about 75 ps, setup 20 ps.
#
#   port                   top register            distance   outside     budget
#   pt_valid, pt_data      ingress station         40 um      120 ps      25%  235 ps
#   pt_ready               station skid control    40 um      125 ps      30%  282 ps
#   b*_up_valid, _data     merge input register    45 um       65 ps      20%  188 ps
#   b*_dn_*                merge route register    45 um      a cycle     60%  565 ps
#   rec_valid, rec_data    reorder input register  330 um     320 ps      40%  376 ps
#   rec_ready              reorder ready register  330 um     370 ps      40%  376 ps
#   rst_n                  reset pipeline stage    40 um      120 ps      25%  235 ps
#   scan_en, scan_in/out   top ports               spine      open        50%  470 ps
#   ring_rst_n             ring reset pipeline     40 um      short       25%  2500 ps
#
# The return path has a whole routing cycle in the merge round trip, so the slice keeps only
# its input register stage. u_slice0 sets the reorder budgets, 330 um from the reorder.
# ring_* cross a 10 um channel to the neighbour's station: 50% of ring_clk. ring_rst_n also
# holds ring_in_ready low inside the slice, so it keeps a quarter of ring_clk.

# lane
set_input_delay {*}$main -max 235 [get_ports {pt_valid pt_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {pt_valid pt_data[*]}]
set_output_delay {*}$main -max 282 [get_ports pt_ready]
set_output_delay {*}$main -min 0 [get_ports pt_ready]

# plane beats up
set_output_delay {*}$main -max 188 [get_ports {bw_up_* be_up_*}]
set_output_delay {*}$main -min 0 [get_ports {bw_up_* be_up_*}]

# returned vertices and limits
set_input_delay {*}$main -max 565 [get_ports {bw_dn_* be_dn_*}]
set_input_delay {*}$main -min 0 [get_ports {bw_dn_* be_dn_*}]

# records
set_output_delay {*}$main -max 376 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$main -max 376 [get_ports rec_ready]
set_input_delay {*}$main -min 0 [get_ports rec_ready]

# main reset
set_input_delay {*}$main -max 235 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]

# scan, chains 0 to 2 on the clk tree
set_input_delay {*}$main -max 470 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$main -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# ring feedthrough and chain 3
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]

# ring reset
set_input_delay {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_output_delay {*}$ring -max 5000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
