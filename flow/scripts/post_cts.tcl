if {[info exists ::env(TVE_CTS_MEMORIES)]} {
  source $::env(TVE_ROOT)/flow/scripts/cts_memories_back.tcl
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
estimate_parasitics -placement

if {[info exists ::env(TVE_BALANCE_CLOCK)]} {
  source $::env(TVE_ROOT)/flow/scripts/clock_balance.tcl
}
if {[info exists ::env(TVE_RING_ROOT_NET)]} {
  source $::env(TVE_ROOT)/flow/scripts/ring_tree.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose
