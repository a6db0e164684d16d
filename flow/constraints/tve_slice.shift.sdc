# main clock tree, scan_clk at the top
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock tree, scan_clk at the top
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# shift mode: scan flops take SI, clock gates are open
set_case_analysis 1 [get_ports scan_en]

# the resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Crossings of the clk and ring_clk trees, which scan_clk drives together at the top. The
# trees are not balanced against each other, so each crossing is named below; every other
# path between them keeps its hold check.
# Synchronizer first stages are in no chain. Their second stages take SI while shifting,
# so what the first stages capture is never observed.
set_false_path -hold -from [get_cells {u_ring_station.g_handshake.request*}] -to [get_cells {u_ring_station.g_handshake.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_ring_station.g_handshake.acknowledge*}] -to [get_cells {u_ring_station.g_handshake.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_cells {u_lane_in.order_error*}] -to [get_cells {u_ring_station.g_status*.u_status_sync.meta*}]
set_false_path -hold -from [get_cells {u_ring_station.g_handshake.g_reload.reload_request*}] -to [get_cells {u_ring_station.g_handshake.g_reload.u_reload_sync.meta*}]
# The configuration registers are scan flops. With scan_en at 1 they take SI, so the ring's
# copies at their D inputs are not captured while shifting.
set_false_path -hold -from [get_cells {u_ring_station.ring_*}] -to [get_cells {u_ring_station.edge_log2* u_ring_station.frame_log2* u_ring_station.threshold* u_ring_station.vertex_bits*}]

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

# ports on the clk tree, half the shift period
set_input_delay {*}$main -max 5000 [get_ports {pt_valid pt_data[*] bw_dn_* be_dn_* rec_ready rst_n}]
set_input_delay {*}$main -min 0 [get_ports {pt_valid pt_data[*] bw_dn_* be_dn_* rec_ready rst_n}]
set_output_delay {*}$main -max 5000 [get_ports {pt_ready bw_up_* be_up_* rec_valid rec_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {pt_ready bw_up_* be_up_* rec_valid rec_data[*]}]

# scan, chains 0 to 2 on the clk tree
set_input_delay {*}$main -max 5000 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$main -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$main -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# ports on the ring tree and chain 3
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]

# ring reset, which also holds ring_in_ready low inside the slice
set_input_delay {*}$ring -max 2500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
set_output_delay {*}$ring -max 5000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
