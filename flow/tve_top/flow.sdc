# The top's constraints for its own flow steps after placement (clock tree repair, timing
# ECOs): the functional mode's SDC and more input hold margin at the ring inputs.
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
