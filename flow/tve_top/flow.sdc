# The top's constraints for its own flow steps after placement: the functional mode's SDC
# with the three changes below (doc/physical.rst, Clocks and resets).
source $::env(TVE_ROOT)/flow/constraints/tve_top.func.sdc

# A flow session loads the slow and fast corners together and so takes another reference
# register for the port budgets than sign-off, which loads one corner a session. The ring
# inputs have half a ring_clk period of setup budget, so the flow holds them 35 ps beyond
# the budget's 0 at no cost.
set_input_delay {*}$ring -min -35 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]

# The lane inputs drive the port registers alone, through about 70 ps, and their 423 ps
# setup budget leaves room for hold buffers: the flow holds them 20 ps beyond the budget's 0
# for the same reason.
set_input_delay {*}$main -min -20 [get_ports {pt_valid[*] pt_data[*]}]

# A slice view's setup arcs carry the slice's own delays without the 5% derates of flat
# timing, and read rst_n into a slice about 54 ps better than flat timing does; a 15% derate
# on the views' setup checks makes the flow repair the top's side of such paths.
set_timing_derate -late -cell_check 1.15 [get_lib_cells */tve_slice]
