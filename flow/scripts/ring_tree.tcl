# ring_clk tree after the builder: leaves split by place, the clock mux sized up, and a
# delay at the root
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/scripts/leaf_split.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set root [$block findNet $::env(TVE_RING_ROOT_NET)]
if {$root eq "NULL"} {
  utl::error FLW 950 "ring tree: no net $::env(TVE_RING_ROOT_NET)"
}

# nets of the tree that drive registers, below root
proc tve_ring_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[tve_is_register $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# clock mux
set mux [[tve_net_driver $root] getInst]
set larger [string map {x1_ x2_} [[$mux getMaster] getName]]
if {$larger ne [[$mux getMaster] getName] && [$db findMaster $larger] ne "NULL"} {
  $mux swapMaster [$db findMaster $larger]
  puts "ring tree: [$mux getName] sized up to $larger"
}

# Leaves over a group's limit get one copy of their buffer a group, on the same input and
# at the group's centre. The builder put 12 and 18 ring registers on leaves 142 and 71 um
# wide, whose registers saw 114 ps of clock slew against 60.
set limit $::env(TVE_RING_LEAF_SINKS)
set span [expr {$::env(TVE_RING_LEAF_SPAN) * $unit}]
set copies 0
foreach leaf [tve_ring_leaves $root] {
  incr copies [tve_split_leaf $leaf $limit $span clkbuf_ring_leaf clknet_ring_leaf]
}
puts "ring tree: $copies leaf buffers"

# Registers far from their leaf buffer get a copy of it at their centre, on the same input.
# The builder and its wire repair left west station registers at the die's edge 90 um from
# their leaf buffers, which gave them 73 ps of clock pin slew at TT against 60.
set near 0
foreach leaf [tve_ring_leaves $root] {
  set driver [[tve_net_driver $leaf] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [tve_is_register [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue
  lassign [$driver getLocation] driver_x driver_y
  foreach group [tve_split $sinks $limit $span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {int($sum_x / [llength $group])}]
    set centre_y [expr {int($sum_y / [llength $group])}]
    if {abs($driver_x - $centre_x) <= $span && abs($driver_y - $centre_y) <= $span} continue
    set index [incr near]
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_ring_near_$index"]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "clknet_ring_near_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
  }
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
}
puts "ring tree: $near leaf buffers copied next to their registers"

# mean clock arrival at the registers of one clock, top registers only
proc tve_mean_arrival {clock} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match DFF* $master] || [string match SDF* $master])} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
    set late ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 3] ne $clock} continue
      if {$late eq "" || [$path arrival] > $late} {
        set late [$path arrival]
      }
    }
    $paths finish
    if {$late ne ""} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "ring tree: no register clocked by $clock"
  }
  return [expr {$sum / $count}]
}

# In shift mode one scan_clk drives both trees, and the port budgets follow the clk tree.
# The ring tree is shorter, so its registers launched the ring_out ports 150 ps before the
# budget's reference and missed output hold. A chain at its root brings it to within
# TVE_RING_EARLY of the clk registers' mean, which keeps ring_in's input hold.
set master [$db findMaster $::env(TVE_BALANCE_BUFFER)]
set step [expr {$::env(TVE_BALANCE_STEP) * 1e-12}]
set early [expr {$::env(TVE_RING_EARLY) * 1e-12}]
set chain 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set main [tve_mean_arrival $::env(TVE_BALANCE_CLOCK)]
  set ring [tve_mean_arrival ring_clk]
  set count [expr {min(8, int(floor(($main - $ring - $early) / $step + 0.25)))}]
  puts [format "ring tree round %d: clk registers %.1f ps, ring_clk registers %.1f ps, %d buffers added" \
    $round [expr {$main * 1e12}] [expr {$ring * 1e12}] [expr {max(0, $count)}]]
  if {$count < 1} break
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$mux getLocation] x y
  set net $root
  for {set k 0} {$k < $count} {incr k} {
    set index [incr chain]
    set buffer [odb::dbInst_create $block $master "clkbuf_ring_delay_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_ring_delay_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
estimate_parasitics -placement
