# shift clock, through both root muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: scan_clk at the root muxes, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]

# shift mode: scan flops take SI, clock gates are open
set_case_analysis 1 [get_ports scan_en]

# the resets are held inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Crossings of the clk and ring_clk trees, which scan_clk drives together in shift mode.
# Synchronizer first stages are in no chain (flow/scripts/scan_swap.tcl keeps every
# *_sync.meta* flop a plain flop). Their second stages take SI while shifting, so what the
# first stages capture is never observed.
set_false_path -hold -from [get_cells {u_egress.frames*}] -to [get_cells {u_east_station.g_status*.u_status_sync.meta*}]
set_false_path -hold -from [get_cells {u_west_station.g_handshake.request*}] -to [get_cells {u_west_station.g_handshake.u_request_sync.meta*}]
set_false_path -hold -from [get_cells {u_west_station.g_handshake.acknowledge*}] -to [get_cells {u_west_station.g_handshake.u_acknowledge_sync.meta*}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the fake memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# port electrical
set_load 3 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every port against scan_clk, half the shift period
set inputs [get_ports {pt_valid[*] pt_data[*] rec_ready rst_n ring_rst_n scan_mode scan_en scan_in[*]
  ring_in_valid ring_in_data[*] ring_out_ready}]
set outputs [get_ports {pt_ready[*] rec_valid rec_data[*] ring_in_ready ring_out_valid ring_out_data[*] scan_out[*]}]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 $outputs
set_output_delay {*}$shift -min 0 $outputs
