# bus segments of tve_top, register to register
# sourced by tools/flat_timing.tcl after its full reports, because a search filtered by -from
# and -to on a graph not yet timed ran for over half an hour
set segments {}
proc segment {name modes args} {
  lappend ::segments [list $name $modes $args]
}

set stage_names {{port register} {station 1} {station 2} {station 3}}

# lanes, west port register through the boundary stations to the slice input register
for {set lane 0} {$lane < 4} {incr lane} {
  for {set stage 0} {$stage < $lane} {incr stage} {
    set here "u_ingress.g_lane\[$lane\].g_stage\[$stage\]"
    set next "u_ingress.g_lane\[$lane\].g_stage\[[expr {$stage + 1}]\]"
    segment "lane $lane, [lindex $stage_names $stage] to [lindex $stage_names [expr {$stage + 1}]]" \
      {func shift} from_cells "$here.main_*" to_cells "$next.*"
    segment "lane $lane, ready, [lindex $stage_names [expr {$stage + 1}]] to [lindex $stage_names $stage]" \
      {func shift} from_cells "$next.ready*" to_cells "$here.*"
  }
  set last "u_ingress.g_lane\[$lane\].g_stage\[$lane\]"
  segment "lane $lane, [lindex $stage_names $lane] to slice $lane" \
    {func shift} from_cells "$last.main_*" to_cells "u_slice$lane/u_lane_in.*"
  segment "lane $lane, ready, slice $lane to [lindex $stage_names $lane]" \
    {func shift} from_cells "u_slice$lane/u_lane_in.pt_ready*" to_cells "$last.*"
}

# boundaries: both up buses into the merge input register, the return to both slices
for {set boundary 0} {$boundary < 3} {incr boundary} {
  set west u_slice$boundary
  set east u_slice[expr {$boundary + 1}]
  set merge u_merge$boundary
  segment "boundary $boundary, $west up to merge" \
    {func shift} from_cells "$west/u_edge_table.u_east.up_*" through_pins "$west/be_up_*" to_cells "$merge.*"
  segment "boundary $boundary, $east up to merge" \
    {func shift} from_cells "$east/u_edge_table.u_west.up_*" through_pins "$east/bw_up_*" to_cells "$merge.*"
  # synthesis keeps one copy of the two equal return registers, so the slice pins tell the sides apart
  segment "boundary $boundary, merge down to $west" \
    {func shift} from_cells "$merge.*" through_pins "$west/be_dn_*"
  segment "boundary $boundary, merge down to $east" \
    {func shift} from_cells "$merge.*" through_pins "$east/bw_dn_*"
}

# records into the reorder, and the egress to the east port
for {set slice 0} {$slice < 4} {incr slice} {
  segment "records $slice, u_slice$slice to reorder" \
    {func shift} from_cells "u_slice$slice/u_rec_out.rec_*" to_cells "u_reorder.g_fifo\[$slice\].*"
  # told by the slice pin alone: a hold search to every cell of a slice did not end at FF
  segment "records $slice, ready, reorder to u_slice$slice" \
    {func shift} from_cells "u_reorder.g_fifo\[$slice\].u_fifo.rec_ready*" through_pins "u_slice$slice/rec_ready"
}
segment "egress, reorder to egress register" {func shift} from_cells "u_reorder.*" to_cells "u_egress.*"
segment "egress, ready, egress to reorder" {func shift} from_cells "u_egress.skid_valid*" to_cells "u_reorder.*"
segment "egress, register to east port" {func shift} from_cells "u_egress.*" to_ports {rec_valid rec_data[*]}
segment "egress, east port ready to register" {func shift} from_ports rec_ready to_cells "u_egress.*"

# ring, hop by hop through the top stations and each slice's feedthrough
set stations {u_west_station u_slice0/u_ring_station u_slice1/u_ring_station u_slice2/u_ring_station
  u_slice3/u_ring_station u_east_station}
set station_names {{west station} u_slice0 u_slice1 u_slice2 u_slice3 {east station}}
segment "ring, west port to west station" \
  {func shift} from_ports {ring_in_valid ring_in_data[*]} to_cells "u_west_station.*"
for {set hop 0} {$hop < 5} {incr hop} {
  set from [lindex $stations $hop]
  set to [lindex $stations [expr {$hop + 1}]]
  set from_name [lindex $station_names $hop]
  set to_name [lindex $station_names [expr {$hop + 1}]]
  # each hop is told by a slice's ring pins, because the last chain runs between the same stations
  if {$hop < 4} {
    set slice u_slice$hop
    set forward [list $slice/ring_in_valid "$slice/ring_in_data\[*\]"]
    set ready $slice/ring_in_ready
  } else {
    set forward {u_slice3/ring_out_valid u_slice3/ring_out_data[*]}
    set ready u_slice3/ring_out_ready
  }
  segment "ring, $from_name to $to_name" {func shift} from_cells "$from*" through_pins $forward to_cells "$to*"
  segment "ring, ready, $to_name to $from_name" {func shift} from_cells "$to*" through_pins $ready to_cells "$from*"
}
segment "ring, east station to east port" \
  {func shift} from_cells "u_east_station.*" to_ports {ring_out_valid ring_out_data[*]}

# reset pipelines; in shift the resets are held by case analysis
for {set slice 0} {$slice < 4} {incr slice} {
  segment "reset, pipeline to u_slice$slice" \
    func from_cells "u_clock_reset.*" through_pins u_slice$slice/rst_n
  segment "ring reset, pipeline to u_slice$slice" \
    func from_cells "u_clock_reset.*" through_pins u_slice$slice/ring_rst_n
}

# scan hops between the levels, found by the slices' scan pins so that the order of the
# top's own stages does not matter
segment "scan, into u_slice0" {func shift} through_pins {u_slice0/scan_in[*]}
for {set slice 1} {$slice < 4} {incr slice} {
  segment "scan, u_slice[expr {$slice - 1}] to u_slice$slice" {func shift} through_pins "u_slice$slice/scan_in\[*\]"
}
segment "scan, out of u_slice3" {func shift} through_pins {u_slice3/scan_out[*]}

# objects of one segment end, which must exist
# a segment ends at data inputs, so that the scan chain's hops between the same registers are left out
# A segment starts at the outputs of its registers and memories, not at the cells. A search
# from the cells begins at their clock pins, and at FF the one from the clock pin of
# u_reorder.g_fifo[3].u_fifo.write_address[5] did not end in 15 minutes, while the same search
# from its output took half a second. Both starts give the same paths and slacks.
proc segment_objects {name kind patterns} {
  set objects {}
  foreach pattern $patterns {
    switch $kind {
      from_cells {
        set found {}
        foreach cell [get_cells -quiet $pattern] {
          # tie cells that synthesis named after a memory launch nothing
          if {[llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
            continue
          }
          if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] == 0} {
            error "segment $name: [get_full_name $cell] of $pattern is not clocked"
          }
          lappend found {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
      to_cells {
        set found {}
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input"] {
          if {![regexp {/(CLK|clk|SI|SE)$} [get_full_name $pin]]} {
            lappend found $pin
          }
        }
      }
      from_ports - to_ports { set found [get_ports -quiet $pattern] }
      through_pins { set found [get_pins -quiet $pattern] }
    }
    if {[llength $found] == 0} {
      error "segment $name: $pattern matches nothing"
    }
    set objects [concat $objects $found]
  }
  return $objects
}

# nets of a path
proc path_nets {end} {
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    # a top port gives no net here, and its net carries the port's name
    if {$net eq "" || $net eq "NULL"} {
      set name [get_full_name $pin]
    } else {
      set name [get_full_name $net]
    }
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  return $nets
}

# delay of a path by level, from the launching register's output on
proc path_levels {end} {
  set levels [dict create]
  set previous ""
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set pin [get_full_name [get_property $point pin]]
      set level top
      regexp {^(u_slice[0-3])/} $pin -> level
      set sum [expr {[dict exists $levels $level] ? [dict get $levels $level] : 0.0}]
      dict set levels $level [expr {$sum + $arrival - $previous}]
    }
    set previous $arrival
  }
  set text {}
  dict for {level delay} $levels {
    lappend text [format "%s=%.1f" $level $delay]
  }
  return [join $text ","]
}

set path_limit 200
set segment_file [open $out/$mode.$corner.segments w]
puts $segment_file "# bus segments of tve_top, $mode mode, $corner corner, written by tools/flat_segments.tcl"
puts $segment_file "# segment, check, worst slack (ps), endpoints found, startpoint, endpoint, delay by level (ps)"
puts $segment_file "# nets, segment, endpoint, nets of the endpoint's worst setup path"
set missing {}
foreach entry $segments {
  lassign $entry name modes options
  if {[lsearch -exact $modes $mode] < 0} {
    puts $segment_file [join [list segment $name untimed "held constant in $mode"] "\t"]
    continue
  }
  set arguments {}
  foreach {kind patterns} $options {
    set objects [segment_objects $name $kind $patterns]
    switch $kind {
      from_cells - from_ports { lappend arguments -from $objects }
      to_cells - to_ports { lappend arguments -to $objects }
      through_pins { lappend arguments -through $objects }
    }
  }
  foreach check {max min} {
    # hold needs only the worst path; setup lists the nets of its worst paths for the layers
    set count [expr {$check eq "max" ? $path_limit : 1}]
    # the log names the search in progress, so a session stopped by its time limit shows where
    puts "segment $name, $check"
    flush stdout
    set start [clock milliseconds]
    set ends [find_timing_paths {*}$arguments -path_delay $check -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    puts [format "segment time %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {[llength $ends] == 0} {
      puts $segment_file [join [list segment $name $check none] "\t"]
      lappend missing "$name ($check)"
      continue
    }
    set worst [lindex $ends 0]
    puts $segment_file [join [list segment $name $check [format %.1f [get_property $worst slack]] \
      [llength $ends] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]] [path_levels $worst]] "\t"]
    if {$check eq "max"} {
      foreach end $ends {
        puts $segment_file [join [list nets $name [get_full_name [get_property $end endpoint]] \
          [join [path_nets $end] " "]] "\t"]
      }
    }
  }
  flush $segment_file
}
puts $segment_file "end [llength $segments] segments"
close $segment_file
if {[llength $missing] > 0} {
  error "no timed path for [join $missing {, }]"
}
