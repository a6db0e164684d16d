# flat timing of tve_top with its four slices, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tve_top

read_spef $::env(FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# the slice trees are built, so every clock is propagated
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.hold.rpt
check_setup -verbose > $out/$mode.$corner.check_setup.rpt

# clock arrival at the registers of the top and of each slice
report_clock_latency -digits 1 > $out/$mode.$corner.latency.rpt
report_clock_skew -digits 1 > $out/$mode.$corner.skew.rpt

set summary [open $out/$mode.$corner.summary w]
puts $summary "mode $mode corner $corner"
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary
exit
