# The top's constraints for its own flow steps after placement (clock tree repair, timing
# ECOs): the functional mode's SDC, more input hold margin at the ring and lane inputs, and
# derated setup checks at the slices' pins.
#
# Port budgets count from the register nearest the mean clock arrival. With the slow and
# fast corners in one session, the flow takes the register nearest the mean at both, and
# sign-off, one corner a session, another: on the clean rebuild of commit 2a07778 the flow's
# hold ECO left ring_in paths at +10 ps at FF that sign-off read at -6.4 ps in func and
# -23.4 ps in shift, where the ring inputs are timed against scan_clk's mean over both trees.
# The ring inputs have half of a 10 ns ring_clk period of setup budget, so their hold
# buffers cost nothing: the flow holds them 35 ps beyond the budget's 0.
source $::env(TVE_ROOT)/flow/constraints/tve_top.func.sdc
set_input_delay {*}$ring -min -35 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[3]}]

# In release 1.1 the lane inputs drive the port registers alone, through about 70 ps, and
# flat timing read pt_data into them at +0.1 ps in func and -4.0 ps in shift at FF, where
# the flow had held them to its 10 ps margin. Their 423 ps setup budget leaves room for
# hold buffers, so the flow holds them 20 ps beyond the budget's 0.
set_input_delay {*}$main -min -20 [get_ports {pt_valid[*] pt_data[*]}]

# A slice view's setup arcs carry the slice's own data and clock delays without the 5%
# derates that flat timing applies to them. Flat timing read rst_n into slice 1 at -18.5 ps
# at SS where the top read +35.2 ps on the views; a 15% derate on the views' setup checks
# gives -21.3 ps there, so the flow repairs the top's side of these paths to it.
set_timing_derate -late -cell_check 1.15 [get_lib_cells */tve_slice]
