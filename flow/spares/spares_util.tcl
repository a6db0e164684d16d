# Procedures of the spare cell stage (flow/spares/spares.tcl).

# a pin's centre in microns
proc spare_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# free row space
proc spare_free_space {block} {
  global spare_rows spare_gaps spare_centres spare_order spare_site
  array unset spare_rows
  array unset spare_gaps
  set bottoms {}
  set id 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spare_rows($id) [list [$box yMin] [$box yMax] [$row getOrient] [$box xMin] [$box xMax]]
    lappend bottoms [$box yMin]
    set spare_site [[$row getSite] getWidth]
    set height [expr {[$box yMax] - [$box yMin]}]
    incr id
  }
  set lowest [tcl::mathfunc::min {*}$bottoms]

  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $lowest) / $height))}]
    set last [expr {int(ceil(double([$box yMax] - $lowest) / $height)) - 1}]
    for {set k $first} {$k <= $last} {incr k} {
      dict lappend taken [expr {$lowest + $k * $height}] [list [$box xMin] [$box xMax]]
    }
  }

  set centres {}
  foreach id [array names spare_rows] {
    lassign $spare_rows($id) bottom top orient left right
    set spans {}
    if {[dict exists $taken $bottom]} {
      set spans [lsort -integer -index 0 [dict get $taken $bottom]]
    }
    set gaps {}
    set x $left
    foreach span $spans {
      lassign $span from to
      if {$to <= $left || $from >= $right} {
        continue
      }
      if {$from > $x} {
        lappend gaps [list $x $from]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $right} {
      lappend gaps [list $x $right]
    }
    set spare_gaps($id) $gaps
    lappend centres [list [expr {($bottom + $top) / 2.0}] $id]
  }
  set spare_order [lsort -real -index 0 $centres]
  set spare_centres {}
  foreach entry $spare_order {
    lappend spare_centres [lindex $entry 0]
  }
}

# the free spot on the rows nearest a point (dbu) for a cell of the given width: {row x}
proc spare_spot {width x y} {
  global spare_rows spare_gaps spare_centres spare_order spare_site
  set best ""
  set best_distance 1e30
  set count [llength $spare_centres]
  set down [lsearch -sorted -real -bisect $spare_centres $y]
  set up [expr {$down + 1}]
  while {1} {
    set below [expr {$down >= 0 ? abs([lindex $spare_centres $down] - $y) : 1e30}]
    set above [expr {$up < $count ? abs([lindex $spare_centres $up] - $y) : 1e30}]
    if {min($below, $above) >= $best_distance} {
      break
    }
    if {$below <= $above} {
      set id [lindex $spare_order $down 1]
      set dy $below
      incr down -1
    } else {
      set id [lindex $spare_order $up 1]
      set dy $above
      incr up
    }
    set left [lindex $spare_rows($id) 3]
    foreach gap $spare_gaps($id) {
      lassign $gap from to
      if {$to - $from < $width} {
        continue
      }
      set start [expr {$left + round(($x - $width / 2.0 - $left) / $spare_site) * $spare_site}]
      set start [expr {min(max($start, $from), $to - $width)}]
      set distance [expr {hypot($start + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $id $start]
      }
    }
  }
  return $best
}

# A cell placed on the free spot nearest a point in microns, with padding sites kept free on
# either side (they take fill later); the spot leaves the free space.
proc spare_place {block master name x y padding} {
  global spare_rows spare_gaps spare_site
  set width [expr {[$master getWidth] + 2 * $padding * $spare_site}]
  set spot [spare_spot $width [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  if {$spot eq ""} {
    utl::error FLW 950 "spares: no free row space for $name near ($x, $y)"
  }
  lassign $spot id start
  set gaps {}
  foreach gap $spare_gaps($id) {
    lassign $gap from to
    if {$start >= $from && $start + $width <= $to} {
      if {$start > $from} {
        lappend gaps [list $from $start]
      }
      if {$start + $width < $to} {
        lappend gaps [list [expr {$start + $width}] $to]
      }
    } else {
      lappend gaps $gap
    }
  }
  set spare_gaps($id) $gaps

  lassign $spare_rows($id) bottom top orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {$start + $padding * $spare_site}] $bottom
  $inst setPlacementStatus PLACED
  return $inst
}

# The ports above a clock net, and whether a clock gate stands between them. Buffers,
# inverters and the clock muxes are passed through all their inputs.
proc spare_clock_source {net} {
  set ports {}
  set gated 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [tve_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list [lsort -unique $ports] $gated]
}

# Ungated clock leaves by scan domain: nets driven by a clock buffer whose loads are all
# flop clock pins, as {net {pin points}}.
proc spare_clock_leaves {block domains} {
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [tve_net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] \
          && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend points [spare_pin_xy $iterm]
        continue
      }
      # the tree builder's dummy loads (clkload*) drive nothing
      set drives 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives} {
        set points {}
        break
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    lassign [spare_clock_source $net] ports gated
    if {$gated} {
      continue
    }
    foreach {pattern chains} $domains {
      if {[lsearch -glob $ports $pattern] >= 0} {
        dict lappend leaves $pattern [list $net $points]
        break
      }
    }
  }
  return $leaves
}

# the net of a list of {net points} with a point nearest (x, y)
proc spare_nearest_net {candidates x y} {
  set best NULL
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net points
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# the scan enable net and the outputs of its buffer tree, as {net {pin points}}
proc spare_enable_nets {block} {
  set found {}
  set queue [list [tve_port_net $block scan_en]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend points [spare_pin_xy $iterm]
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
    lappend found [list $net $points]
  }
  return $found
}

# chains of a scan_chains.txt: spare_chain_head(N) {start end}, spare_chain_names(N)
proc spare_read_chains {path} {
  global spare_chain_head spare_chain_names
  array unset spare_chain_head
  array unset spare_chain_names
  set file [open $path]
  set chain ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) stages (\d+)(?: start (\S+) end (\S+))?$} $line -> chain stages start end]} {
      set spare_chain_head($chain) [list $start $end]
      set spare_chain_names($chain) {}
    } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
      lappend spare_chain_names($chain) $name
    }
  }
  close $file
}

proc spare_write_chains {path design} {
  global spare_chain_head spare_chain_names
  set file [open $path w]
  puts $file "# scan chains of $design, written by flow/spares/spares.tcl from release 1.1's chains with the\
    spare flops; every stage inverts (QN)"
  foreach chain [lsort -integer [array names spare_chain_names]] {
    set names $spare_chain_names($chain)
    if {[llength $names] == 0} {
      puts $file "chain $chain stages 0"
      continue
    }
    lassign $spare_chain_head($chain) start end
    puts $file "chain $chain stages [llength $names] start $start end $end"
    foreach name $names {
      puts $file "  $name"
    }
  }
  close $file
}

# the flop or port whose scan data reaches a net, back through buffers and delay cells
proc spare_scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [tve_net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The cost of cutting the link into a receiving flop for a spare at (x, y) whose nearest
# clock leaf is given: its distance in microns, 40 more where the receiver is on another leaf
# (the spare then takes that leaf, farther away), 10 more where the scan wire also carries
# functional loads (it is routed again).
proc spare_link_cost {receiver x y leaf} {
  set si [$receiver findITerm SI]
  lassign [spare_pin_xy $si] sx sy
  set cost [expr {hypot($sx - $x, $sy - $y)}]
  if {[[$receiver findITerm CLK] getNet] ne $leaf} {
    set cost [expr {$cost + 40}]
  }
  if {[llength [[$si getNet] getITerms]] > 2} {
    set cost [expr {$cost + 10}]
  }
  return $cost
}

# the cheapest link of a chain for a spare, as {cost index}; index is the receiver's
proc spare_best_link {block chain x y leaf} {
  global spare_chain_names
  set best [list 1e30 -1]
  set names $spare_chain_names($chain)
  for {set index 1} {$index < [llength $names]} {incr index} {
    set receiver [$block findInst [lindex $names $index]]
    set cost [spare_link_cost $receiver $x $y $leaf]
    if {$cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

# The spare takes the place between the receiver at index and the stage ahead of it: its
# SI takes the receiver's scan wire and its QN drives the receiver's SI on a new net.
# Returns the scan wire, which is routed again.
proc spare_cut {block chain index spare} {
  global spare_chain_names
  set names $spare_chain_names($chain)
  set sender [lindex $names [expr {$index - 1}]]
  set receiver [$block findInst [lindex $names $index]]
  set si [$receiver findITerm SI]
  set net [$si getNet]
  set source [spare_scan_source $net]
  if {$source eq "NULL" || [$source getName] ne $sender} {
    utl::error FLW 951 "spares: chain $chain link into [$receiver getName] does not come from $sender"
  }
  $si disconnect
  [$spare findITerm SI] connect $net
  set link [odb::dbNet_create $block "[$spare getName]_scan"]
  [$spare findITerm QN] connect $link
  $si connect $link
  set spare_chain_names($chain) [linsert $names $index [$spare getName]]
  return $net
}
