# Shift mode of tve_slice, the lane input's ready (release 1.2's RTL).
# The lane input's ready depends on the switch bit of the offered beat, a path through the slice
# that the half-period port budgets of tve_slice.shift.sdc leave no time for. While shifting,
# the ingress registers that it reaches take SI, so it is not captured. tools/flat_timing.sh
# times it at the top from register to register. This file is kept apart from
# tve_slice.shift.sdc, whose crossing lines tools/flat_timing.sh applies in every slice.
set_false_path -from [get_ports {pt_data[37]}] -to [get_ports pt_ready]
