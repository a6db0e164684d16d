# Clock balance after the tree is built: delay chains ahead of the early leaves and slice
# clk pins (doc/physical.rst, Clocks and resets).
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/scripts/leaf_split.tcl
source $::env(TVE_ROOT)/flow/scripts/eco_util.tcl

proc tve_late_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set late ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] ne $::tve_balance_clock} continue
    if {$late eq "" || [$path arrival] > $late} {
      set late [$path arrival]
    }
  }
  $paths finish
  return $late
}

# the slice view's late clock tree path at clk (rise), in seconds
proc tve_slice_insertion {lib_file} {
  set view [open $lib_file]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $clock_pin -> value]} {
    utl::error FLW 940 "clock balance: no max_clock_tree_path at clk in $lib_file"
  }
  return [expr {$value * 1e-12}]
}

# groups: {driver_or_pin arrival}, a leaf buffer with every register and memory below it
# (through clock gates), or a slice clk pin with the slice's insertion delay, since the
# slices' registers see the clock that much after their pin
proc tve_balance_groups {insertion} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set pins {}
    if {[string match DFF* $master] || [string match SDF* $master]} {
      set pins CLK
    } elseif {[lsearch -exact $::env(TVE_CTS_MEMORIES) $master] >= 0} {
      set pins $::env(TVE_CTS_MEMORY_CLOCKS)
    } elseif {$master eq "tve_slice"} {
      set arrival [tve_late_arrival [$inst getName]/clk]
      if {$arrival ne ""} {
        dict set groups "slice [$inst getName]" [expr {$arrival + $insertion}]
      }
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [tve_net_driver [$iterm getNet]]
      while {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set driver [tve_net_driver [[[$driver getInst] findITerm CLK] getNet]]
      }
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set arrival [tve_late_arrival [$inst getName]/$pin]
      if {$arrival eq ""} continue
      set key "leaf [[$driver getInst] getName]"
      if {![dict exists $groups $key] || $arrival > [dict get $groups $key]} {
        dict set groups $key $arrival
      }
    }
  }
  return $groups
}

# a chain of count buffers between the net of iterm and iterm, at location
proc tve_delay_chain {iterm count location} {
  set master [[ord::get_db] findMaster $::env(TVE_BALANCE_BUFFER)]
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect [tve_buffer_chain $net [lrepeat $count $master] $location clkbalance clknet_balance]
}

# a chain from net to its loads other than clock buffers, at location; its last buffer,
# which drives the registers, is of the net's driver's type (a BUFx4 at the end had 18
# registers over 34 um to drive)
proc tve_delay_sinks {net count location} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
  }
  set master [[ord::get_db] findMaster $::env(TVE_BALANCE_BUFFER)]
  set last [[[tve_net_driver $net] getInst] getMaster]
  set masters [concat [lrepeat [expr {$count - 1}] $master] [list $last]]
  set source [tve_buffer_chain $net $masters $location clkbalance clknet_balance]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source
  }
}

# a buffer whose net also drives clock buffers, the rest of the tree below it
proc tve_drives_buffers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set ::tve_balance_clock $::env(TVE_BALANCE_CLOCK)
set ::tve_chain_count(clkbalance) 0
set insertion [tve_slice_insertion $::env(TVE_BALANCE_SLICE_LIB)]
set block [ord::get_db_block]

# leaves wider than the builder's cluster diameter are split first, so that the chains
# below balance the leaves as they will be routed
if {[info exists ::env(TVE_LEAF_SPAN)]} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [tve_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lappend leaves $net
  }
  set copies 0
  foreach leaf $leaves {
    incr copies [tve_split_leaf $leaf $::env(TVE_LEAF_SINKS) [expr {$::env(TVE_LEAF_SPAN) * $unit}] \
      clkbuf_split clknet_split]
  }
  utl::report "clock balance: $copies leaf buffers from leaves over $::env(TVE_LEAF_SPAN) um"
}

# Clock nets longer than the limit get buffers, ahead of the balance that then evens them
# out. The builder's own repair left nets of 246 um (clknet_5_27__leaf_root_clk: 350 ps of
# slew at SS where ten chains start, 75 ps of port register skew at the egress below it).
if {[info exists ::env(TVE_CLOCK_WIRE)]} {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(TVE_CLOCK_WIRE)
}
set_propagated_clock [all_clocks]

# the step is a little over one buffer's delay here, so that a chain falls short rather
# than overshoots and pulls every other group after it
set step [expr {$::env(TVE_BALANCE_STEP) * 1e-12}]
# After the tree is built the registers' arrival spreads over about 120 ps, the east end
# late. Each early group gets a chain, so that every group arrives within a step of the
# latest; the arrivals are timed again after each round, since a chain's delay depends on
# its load and the chains load the nets above them.
for {set round 1} {$round <= $::env(TVE_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set groups [tve_balance_groups $insertion]
  set latest [tcl::mathfunc::max {*}[dict values $groups]]
  set earliest [tcl::mathfunc::min {*}[dict values $groups]]
  utl::report [format "clock balance round %d: %d groups from %.1f to %.1f ps" \
    $round [dict size $groups] [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
  set added 0
  dict for {key arrival} $groups {
    set count [expr {min(8, int(floor(($latest - $arrival) / $step + 0.25)))}]
    if {$count < 1} continue
    lassign $key kind name
    set inst [$block findInst $name]
    if {$kind eq "slice"} {
      set iterm [$inst findITerm clk]
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {int($x)}] [expr {int($y)}]]
    } elseif {[tve_drives_buffers $inst]} {
      # A chain ahead of such a buffer delays its subtree too, which then sets a later
      # target in the next round: the registers alone get the chain.
      tve_delay_sinks [[$inst findITerm Y] getNet] $count [$inst getLocation]
      incr added $count
      continue
    } else {
      set iterm [$inst findITerm A]
      set location [$inst getLocation]
    }
    tve_delay_chain $iterm $count $location
    incr added $count
  }
  utl::report "clock balance round $round: $added buffers added"
  if {$added == 0} break
}
estimate_parasitics -placement
set groups [tve_balance_groups $insertion]
utl::report [format "clock balance: %d groups from %.1f to %.1f ps, %d buffers in all" [dict size $groups] \
  [expr {[tcl::mathfunc::min {*}[dict values $groups]] * 1e12}] \
  [expr {[tcl::mathfunc::max {*}[dict values $groups]] * 1e12}] $::tve_chain_count(clkbalance)]
