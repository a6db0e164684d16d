# Clock leaves split by place: helpers of ring_tree.tcl and clock_balance.tcl.

proc tve_is_register {master} {
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}

# Sinks split in two along the longer side until each group is small and short. The tree
# builder's cluster limits do not bind every leaf: one clk leaf spanned 98 um over 20
# reorder FIFO registers, and its wire gave 81.5 ps of clock pin slew at TT against 60.
proc tve_split {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width <= $span && $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set order {}
  foreach sink $sinks {
    lappend order [list [lindex [$sink getAvgXY] $axis] $sink]
  }
  set order [lsort -real -index 0 $order]
  set half [expr {[llength $order] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $order 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $order $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [tve_split $low $limit $span] [tve_split $high $limit $span]]
}

# The register sinks of leaf, split into groups of at most limit sinks within span (database
# units) in x and y, each get one copy of the leaf's buffer, on the same input and at the
# group's centre; the old buffer goes once it drives nothing. Returns the number of copies,
# 0 where the leaf is left as it is. Copies are named prefix_N, their nets net_prefix_N.
proc tve_split_leaf {leaf limit span prefix net_prefix} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal] && [tve_is_register [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    return 0
  }
  set groups [tve_split $sinks $limit $span]
  if {[llength $groups] < 2} {
    return 0
  }
  set driver [[tve_net_driver $leaf] getInst]
  set parent [[$driver findITerm A] getNet]
  foreach group $groups {
    set index [incr ::tve_leaf_copies]
    set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}_$index"]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block "${net_prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $sink disconnect
      $sink connect $net
    }
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
  }
  puts "leaf split: [$leaf getName], [llength $sinks] sinks, split in [llength $groups]"
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
  return [llength $groups]
}
