# The reload request's synchronizer sits on spare scan flops, so its first stage is on chain 3
# and takes SI while shifting. What it captures from the request is never observed.
set_false_path -hold -from [get_cells {spare_x15_y15_sdfhx1_1}] -to [get_cells {spare_ring_station_sdfhx1_2}]

# The lane input's ready depends on the switch bit of the offered beat, a path through the slice
# that the half-period port budgets above leave no time for. While shifting, the ingress
# registers that it reaches take SI, so it is not captured. tools/flat_timing.sh times it at
# the top from register to register.
set_false_path -from [get_ports {pt_data[37]}] -to [get_ports pt_ready]
