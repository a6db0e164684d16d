# Procedures of the spare cell stage (flow/spares/spares.tcl).

# a pin's centre in microns
proc spare_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Free row space. The hook runs on a global placement whose cells still overlap and will
# move, so only fixed cells (macros, tap and end cells) and placement blockages take space.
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

  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken [dict create]
  foreach box $boxes {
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
# either side; the spot leaves the free space.
proc spare_place {inst x y padding status} {
  global spare_rows spare_gaps spare_site
  set width [expr {[[$inst getMaster] getWidth] + 2 * $padding * $spare_site}]
  set spot [spare_spot $width [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  if {$spot eq ""} {
    utl::error FLW 950 "spares: no free row space for [$inst getName] near ($x, $y)"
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
  $inst setOrient $orient
  $inst setLocation [expr {$start + $padding * $spare_site}] $bottom
  $inst setPlacementStatus $status
  return $inst
}

# the median of a station's flops on a clock domain, in microns
proc spare_station_point {block station domain} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$station.*" $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -glob [tve_clock_root [$inst findITerm CLK]] $domain] < 0} {
      continue
    }
    lassign [tve_inst_xy $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 953 "spares: no $domain flop in $station"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# The clock net of a domain's registers before the tree: the net that reaches most of the
# domain's ungated flops. It lies behind the scan clock mux at the top, which a flop on the
# port's own net would bypass.
proc spare_domain_clock {block domain} {
  set counts [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $counts $name]} {
      lassign [spare_clock_source $net] ports gated
      if {$gated || [lsearch -glob $ports $domain] < 0} {
        dict set counts $name -1
        continue
      }
      dict set counts $name 0
      dict set nets $name $net
    }
    if {[dict get $counts $name] >= 0} {
      dict incr counts $name
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$count > 0 && ($best eq "" || $count > [dict get $counts $best])} {
      set best $name
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "spares: no ungated $domain flop to take the clock net from"
  }
  return [dict get $nets $best]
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

