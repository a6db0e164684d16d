# Useful skew for registers behind the top's input ports, on the routed database.
#
# Sign-off counts an input's budget from a register at the clk registers' mean arrival
# (-reference_pin) and times the capturing register with its own arrival. With its 5%
# derates the reference register gets its late arrival and the capturing register its
# early one, and no common-path credit is given across the reference pin. On the clean
# rebuild's third pass (runs/clean_rebuild.rst) the ingress target and leader registers sat
# 2.5 ps before the mean, saw their clock 73 ps before the reference at SS all the same,
# and missed setup by 31.4 ps behind 414 ps of OR logic from pt_valid.
#
# Each register whose path from an input port has less setup slack than TVE_SKEW_MARGIN
# moves onto a chain of TVE_SKEW_BUFFER buffers below its leaf: enough buffers of about
# TVE_SKEW_STEP ps each to reach the margin, and no more than the paths that the register
# launches can give, nor more than takes its arrival past the mean by TVE_SKEW_LATE ps
# (sign-off's port register skew allows 5% of the period, 47 ps). Registers on one leaf
# share one chain.
#
# tve_skew_ports runs inside the hold ECO (flow/scripts/eco_hold.tcl), between the start
# and the end of its incremental global route (flow/tve_top/eco_route.tcl): the hold repair
# that follows sees the later clock, and the chains are legalized and routed with the hold
# buffers.

source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/scripts/eco_util.tcl

# the register's clock arrival at the slow corner less the registers' mean there, in seconds
proc tve_skew_offset {pin_name corner means} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  if {![dict exists $found $::env(TVE_BALANCE_CLOCK) $corner]} {
    return ""
  }
  return [expr {[dict get $found $::env(TVE_BALANCE_CLOCK) $corner] - [dict get $means $corner]}]
}

proc tve_skew_round {round} {
  set margin [expr {$::env(TVE_SKEW_MARGIN) * 1e-12}]
  set step [expr {$::env(TVE_SKEW_STEP) * 1e-12}]
  set late [expr {$::env(TVE_SKEW_LATE) * 1e-12}]
  set corner [lindex $::env(CORNERS) 0]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TVE_SKEW_BUFFER)]
  lassign [::clock_arrival::measure $::env(TVE_BALANCE_CLOCK)] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 950 "eco skew: no mean clock arrival of $::env(TVE_BALANCE_CLOCK) at $corner"
  }

  # leaf net name -> {need room {register ...}}, needs and rooms in seconds
  set leaves [dict create]
  # (not -from [all_inputs]: scan_mode selects the clock ahead of the port budgets'
  # reference register, and such a search does not end)
  set ends [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max [sta::time_sta_ui $margin]]
  # the path ends go stale at the next search: their pins and slacks first
  set found {}
  foreach end $ends {
    set start [get_full_name [lindex [[$end path] pins] end]]
    if {![llength [get_ports -quiet $start]]} continue
    lappend found [list [[$end vertex] pin] [$end slack] $start]
  }
  foreach entry $found {
    lassign $entry pin slack start
    set pin_name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      utl::report [format "eco skew: %s (%.1f ps) is no register's D pin: left" $pin_name [expr {$slack * 1e12}]]
      continue
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set clock_pin "[get_full_name [$pin instance]]/CLK"
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    if {[string match clknet_skew_* [$leaf getName]]} {
      utl::report [format "eco skew: %s (%.1f ps) is on a chain already: left" $inst_name [expr {$slack * 1e12}]]
      continue
    }
    set driver [tve_net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::report "eco skew: $inst_name is not on a buffered leaf: left"
      continue
    }
    set offset [tve_skew_offset $clock_pin $corner $means]
    if {$offset eq ""} {
      utl::report "eco skew: $inst_name has no $::env(TVE_BALANCE_CLOCK) arrival: left"
      continue
    }
    set launched [find_timing_paths -from [get_pins $clock_pin] -path_delay max -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1]
    set room [expr {$late - $offset}]
    if {[llength $launched]} {
      set room [expr {min($room, [[lindex $launched 0] slack] - $margin)}]
    }
    set need [expr {$margin - $slack}]
    utl::report [format "eco skew: %s setup %.1f ps from %s, clocked %+.1f ps from the mean, room %.1f ps" \
      $inst_name [expr {$slack * 1e12}] $start [expr {$offset * 1e12}] [expr {$room * 1e12}]]
    set key [$leaf getName]
    if {[dict exists $leaves $key]} {
      lassign [dict get $leaves $key] old_need old_room registers
      set need [expr {max($need, $old_need)}]
      set room [expr {min($room, $old_room)}]
    } else {
      set registers {}
    }
    lappend registers $inst
    dict set leaves $key [list $need $room $registers]
  }

  set chains 0
  set moved 0
  dict for {key entry} $leaves {
    lassign $entry need room registers
    set count [expr {int(ceil($need / $step))}]
    set count [expr {min($count, int(floor($room / $step)))}]
    if {[info exists ::tve_skew_chain($key)]} {
      # the leaf has a chain from an earlier round: the registers join its end if it serves
      lassign $::tve_skew_chain($key) net made
      if {int(floor($room / $step)) < $made} {
        utl::report [format "eco skew: leaf %s, %d registers: %.1f ps needed, %.1f ps of room, its chain of %d does not serve" \
          $key [llength $registers] [expr {$need * 1e12}] [expr {$room * 1e12}] $made]
        continue
      }
      foreach inst $registers {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      incr moved [llength $registers]
      utl::report [format "eco skew: leaf %s, %d registers: %.1f ps needed, %.1f ps of room, onto its chain of %d" \
        $key [llength $registers] [expr {$need * 1e12}] [expr {$room * 1e12}] $made]
      continue
    }
    if {$count < 1} {
      utl::report [format "eco skew: leaf %s, %d registers: %.1f ps needed, %.1f ps of room, no chain" \
        $key [llength $registers] [expr {$need * 1e12}] [expr {$room * 1e12}]]
      continue
    }
    set x 0
    set y 0
    foreach inst $registers {
      lassign [$inst getLocation] px py
      incr x $px
      incr y $py
    }
    set location [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
    set net [tve_buffer_chain [$block findNet $key] [lrepeat $count $master] $location clkskew clknet_skew]
    foreach inst $registers {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
    set ::tve_skew_chain($key) [list $net $count]
    incr chains
    incr moved [llength $registers]
    utl::report [format "eco skew: leaf %s, %d registers: %.1f ps needed, %.1f ps of room, %d buffers" \
      $key [llength $registers] [expr {$need * 1e12}] [expr {$room * 1e12}] $count]
  }
  utl::report "eco skew: round $round, $moved registers moved, $chains new chains"

  # the registers as timed now (the new nets carry no parasitics yet)
  if {[llength $found]} {
    lassign [::clock_arrival::measure $::env(TVE_BALANCE_CLOCK)] name pins means
    foreach entry $found {
      set pin [lindex $entry 0]
      set clock_pin "[get_full_name [$pin instance]]/CLK"
      set ends [find_timing_paths -to $pin -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "nan"}]
      set offset [tve_skew_offset $clock_pin $corner $means]
      utl::report [format "eco skew: now %s setup %.1f ps, clocked %+.1f ps from the mean" \
        [get_full_name $pin] $slack [expr {$offset * 1e12}]]
    }
  }
  return $moved
}

# rounds until none moves a register: a move unloads its leaf, whose other registers
# then arrive a little earlier
proc tve_skew_ports {} {
  for {set round 1} {$round <= $::env(TVE_SKEW_ROUNDS)} {incr round} {
    if {[tve_skew_round $round] == 0} {
      break
    }
  }
}
set ::tve_chain_count(clkskew) 0
array unset ::tve_skew_chain
