# main clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode: the root muxes pass clk and ring_clk, scan_clk stays out
set_case_analysis 0 [get_ports scan_mode]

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

# asynchronous resets
# rst_n is asserted asynchronously and released through a synchronizer in the clk domain:
# bound its path to the synchronizer to one clk period beyond its 471 ps outside budget, which
# counts from the mean clock arrival
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1412
# the synchronizer takes the release, so the path has no hold to keep
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n the same way in the ring domain, bounded to one ring_clk period
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 10000
# the synchronizer takes the release, so the path has no hold to keep
set_false_path -hold -from [get_ports ring_rst_n]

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
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# point lanes, west: 45% outside
set_input_delay {*}$main -max 423 [get_ports {pt_valid[*] pt_data[*]}]
set_input_delay {*}$main -min 0 [get_ports {pt_valid[*] pt_data[*]}]
set_output_delay {*}$main -max 423 [get_ports {pt_ready[*]}]
set_output_delay {*}$main -min 0 [get_ports {pt_ready[*]}]

# records, east: 40% outside
set_output_delay {*}$main -max 376 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$main -min 0 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$main -max 376 [get_ports rec_ready]
set_input_delay {*}$main -min 0 [get_ports rec_ready]

# resets and scan: half the clk period
set_input_delay {*}$main -max 471 [get_ports {rst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$main -min 0 [get_ports {rst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$main -max 471 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# configuration ring and chain 3: half the ring_clk period
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_rst_n scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready ring_rst_n scan_in[3]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[3]}]
