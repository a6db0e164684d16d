# clock arrival at the top's registers, the memories' clock pins and the slices' registers
# (slice clk pin plus the insertion delay of the slice view), slow corner
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TVE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(TVE_SPEF)] && $::env(TVE_SPEF) ne ""} {
  read_spef $::env(TVE_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

proc arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set late 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set late [expr {max($late, [$path arrival])}]
  }
  $paths finish
  return [expr {$late * 1e12}]
}

proc summary {label values} {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "%-28s %6d %8.1f %8.1f %8.1f" $label $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end]]
}

# the slice view's late clock tree path at clk, rise
set view [open $::env(TVE_SLICE_LIB)]
set text [read $view]
close $view
if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> insertion]} {
  error "no max_clock_tree_path at clk in $::env(TVE_SLICE_LIB)"
}
set registers {}
set memories {}
set slices {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set name [get_property $inst full_name]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    lappend registers [arrival $name/CLK]
  } elseif {$master eq "tve_slice"} {
    lappend slices [expr {[arrival $name/clk] + $insertion}]
  } elseif {[string match fake* $master]} {
    foreach pin {clk wclk rclk} {
      if {[llength [get_pins -quiet $name/$pin]]} {
        lappend memories [arrival $name/$pin]
      }
    }
  }
}
set report [open $::env(TVE_REPORT) w]
puts $report "clk arrival at SS in ps, [file tail $::env(TVE_ODB)]; slice registers = clk pin + $insertion ps of [file tail $::env(TVE_SLICE_LIB)]"
puts $report [format "%-28s %6s %8s %8s %8s" sinks count min mean max]
puts $report [summary "top registers" $registers]
puts $report [summary "memory clock pins" $memories]
puts $report [summary "slice registers" $slices]
close $report
exit
