# timing and area of a placed level at the slow corner, from the committed SDC
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TVE_ODB)
read_sdc $::env(TVE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(TVE_REPORT) w]
puts $report "corner slow, placement parasitics, ideal clocks"
puts $report "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $report "setup endpoints failing [sta::endpoint_violation_count max]"
close $report

report_design_area >> $::env(TVE_REPORT)
report_checks -path_delay max -group_path_count 5 -format end >> $::env(TVE_REPORT)
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(TVE_REPORT)
