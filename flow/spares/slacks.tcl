# Worst slack at each corner for the final report's log (the flow's constraints), with the
# SPEF read for each corner: read once, it left the fast corner's hold off by a few ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  set worst [dict create max 1.0 min 1.0]
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] {
      dict set worst $delay [expr {min([dict get $worst $delay], [$end slack])}]
    }
  }
  puts [format "final slack, %s corner: setup %.1f ps, hold %.1f ps" $corner \
    [expr {[dict get $worst max] * 1e12}] [expr {[dict get $worst min] * 1e12}]]
}
