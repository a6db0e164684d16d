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

# slice crossings in shift mode
# scan_clk drives both slice trees, so the crossings that the slice's shift SDC names between
# its own clk and ring_clk are waived here in every slice. Clock-to-clock lines are left out,
# as the slice's clocks do not exist at the top.
if {$mode eq "shift"} {
  set clock_line {^set_false_path( -setup| -hold)? -from \[get_clocks [^][]+\] -to \[get_clocks [^][]+\]$}
  set crossing_line {^set_false_path -hold -from \[get_cells \{([^{}]+)\}\] -to \[get_cells \{([^{}]+)\}\]$}
  set sdc [open $::env(FLAT_SLICE_SHIFT_SDC)]
  set lines [split [read $sdc] "\n"]
  close $sdc
  set crossings 0
  foreach line $lines {
    set line [string trim $line]
    if {![string match "set_false_path*" $line] || [regexp $clock_line $line]} {
      continue
    }
    if {![regexp $crossing_line $line -> from to]} {
      error "slice shift SDC line not understood: $line"
    }
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      current_instance $slice
      foreach pattern [concat $from $to] {
        if {[llength [get_cells -quiet $pattern]] == 0} {
          error "$pattern of the slice shift SDC matches no cell in $slice: $line"
        }
      }
      eval $line
      current_instance
    }
    incr crossings
  }
  puts "slice crossings waived in each slice: $crossings"
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/$mode.$corner.hold.rpt
check_setup -verbose > $out/$mode.$corner.check_setup.rpt

# clock arrival at the registers of the top and of each slice
report_clock_latency -digits 1 > $out/$mode.$corner.latency.rpt
report_clock_skew -digits 1 > $out/$mode.$corner.skew.rpt


set summary [open $out/$mode.$corner.summary w]
puts $summary "mode $mode corner $corner"
if {$mode eq "shift"} {
  puts $summary "slice_crossings $crossings"
}
puts $summary [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary [format "hold_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary

# the bus segments after the summary, so a segment search that does not end leaves the
# figures above; the shell script still fails on the missing segments
source [file dirname [info script]]/flat_segments.tcl
exit
