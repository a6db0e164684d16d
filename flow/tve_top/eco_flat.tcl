# Flat setup of the top with its four slices, for the top's late ECO (eco_late.tcl), read as
# tools/flat_timing.tcl reads it in the func mode at the slow corner: the top's netlist and
# extracted wires as the ECO has them, each slice's final netlist and wires under its
# instance. Writes, for every path under the setup margin that crosses a slice's edge, its
# slack in ps and the top's own cells on it.
foreach lib $::env(TVE_FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TVE_FLAT_SLICE_NETLIST)
read_verilog $::env(TVE_FLAT_TOP_NETLIST)
link_design tve_top

read_spef $::env(TVE_FLAT_TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(TVE_FLAT_SLICE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(TVE_FLAT_SDC)
set_propagated_clock [all_clocks]

set margin [expr {$::env(TVE_ECO_SETUP_MARGIN) * 1e-12}]
set out [open $::env(TVE_FLAT_CELLS) w]
puts $out [format "worst %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
set under 0
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 500 -endpoint_path_count 1] {
  if {[$end slack] >= $margin} {
    break
  }
  incr under
  set crosses 0
  set cells {}
  foreach pin [[$end path] pins] {
    set name [get_full_name [$pin instance]]
    if {[regexp {^u_slice[0-3]/} $name]} {
      set crosses 1
    } elseif {$name ne "" && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  # a path wholly in the top is timed by the ECO itself, one wholly in a slice is the slice's
  if {$crosses && [llength $cells] > 0} {
    puts $out [list path [format %.1f [expr {[$end slack] * 1e12}]] $cells]
  }
}
puts $out "under $under"
close $out
