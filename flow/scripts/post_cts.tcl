# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
