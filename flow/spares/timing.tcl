# one mode and corner a session, as sign-off reads them
set corner $::env(TVE_TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TVE_ODB)
read_spef $::env(TVE_SPEF)

# The flow's marker leaves scan_en free in the functional SDC: without it, scan_en is held
# low there as in sign-off.
unset -nocomplain ::env(TVE_FLOW)
# the port budgets count from the tree's mean arrival only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $::env(TVE_TIMING_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(TVE_TIMING_REPORT)]
set report [open $::env(TVE_TIMING_REPORT) w]
puts $report [format "%s %s, %s: setup %.1f ps, hold %.1f ps (flow/spares/timing.tcl)" \
  [file rootname [file tail $::env(TVE_TIMING_SDC)]] $corner [string map [list $::env(TVE_ROOT)/ ""] $::env(TVE_ODB)] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $::env(TVE_TIMING_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(TVE_TIMING_REPORT)
