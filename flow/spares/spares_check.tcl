source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/spares/spares_util.tcl
read_db $::env(TVE_ODB)

set block [ord::get_db_block]
set domains $::env(TVE_SCAN_DOMAINS)
set problems {}

# the pin or port whose scan data reaches a net, back through buffers and delay cells
proc check_scan_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [tve_net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc check_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [tve_net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Wires are judged only on a routed database; a placed one has none.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# the clock ports that most ungated flops of each domain reach
set port_counts [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [spare_clock_source [[$inst findITerm CLK] getNet]] ports gated
  if {!$gated} {
    dict incr port_counts $ports
  }
}
set domain_ports [dict create]
foreach {pattern chains} $domains {
  set best ""
  dict for {ports count} $port_counts {
    if {[lsearch -glob $ports $pattern] >= 0 && ($best eq "" || $count > [dict get $port_counts $best])} {
      set best $ports
    }
  }
  dict set domain_ports $pattern $best
}

# spares
set file [open $::env(TVE_SPARES)]
set counts [dict create logic 0 flop 0 tie 0 held 0]
set flop_domains [dict create]
set moved 0.0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master cluster x y domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is not in the database"
    continue
  }
  lassign [tve_inst_xy $inst] now_x now_y
  set distance [expr {hypot($now_x - $x, $now_y - $y)}]

  if {$domain ne ""} {
    dict incr counts flop
    dict set flop_domains $name $domain
    set moved [expr {max($moved, $distance)}]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      lappend problems "$name is not a placed scan flop"
    }
    if {[$inst isDoNotTouch]} {
      lappend problems "flop $name is dont_touch"
    }
    if {![check_tie [$inst findITerm D]]} {
      lappend problems "$name/D is not tied"
    }
    # the scan enable tree holds the hold ECO's delay cells as well as buffers
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [check_scan_driver $net] ne "scan_en"} {
      lappend problems "$name/SE is not on the scan enable tree"
    }
    lassign [spare_clock_source [[$inst findITerm CLK] getNet]] ports gated
    set wanted [expr {[dict exists $domain_ports $domain] ? [dict get $domain_ports $domain] : ""}]
    if {$gated || $ports ne $wanted} {
      lappend problems "$name/CLK is not on the ungated $domain tree of the domain's flops\
        (reaches {$ports}, they reach {$wanted})"
    }
  } else {
    # Gates and tie cells stay fixed on the place that the hook gave them on the grid.
    dict incr counts [expr {[string match TIE* $master] ? "tie" : "logic"}]
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is a [[$inst getMaster] getName], not $master"
    }
    if {![$inst isFixed]} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$distance > 0.002} {
      lappend problems [format "%s is %.3f um off its grid place (%.3f, %.3f)" $name $distance $x $y]
    }
    if {[$inst isFixed] && $distance <= 0.002} {
      dict incr counts held
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "$name is not dont_touch"
    }
  }
  if {[string match TIE* $master]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {$loads > $::env(TVE_SPARE_TIE_FANOUT)} {
      lappend problems "$name drives $loads inputs, over $::env(TVE_SPARE_TIE_FANOUT)"
    }
  } elseif {$domain eq ""} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![check_tie $iterm]} {
        lappend problems "$name/[[$iterm getMTerm] getName] is not tied"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend problems "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  if {$routed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
        lappend problems "net [$net getName] of $name/[[$iterm getMTerm] getName] has no wire"
      }
    }
  }
}
close $file
if {[dict get $counts flop] == 0 || [dict get $counts logic] == 0} {
  lappend problems "$::env(TVE_SPARES) lists no spare flops or no logic spares"
}

# chains
spare_read_chains $::env(TVE_CHAINS)
set listed [dict create]
set lengths [dict create]
set spares_on_chains [dict create]
foreach {pattern chains} $domains {
  foreach chain $chains {
    if {![info exists spare_chain_names($chain)]} {
      lappend problems "chain $chain is not in $::env(TVE_CHAINS)"
      continue
    }
    set names $spare_chain_names($chain)
    lassign $spare_chain_head($chain) start end
    dict set lengths $chain [list $pattern [llength $names]]
    set previous $start
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "chain $chain stage $name is not in the database"
        break
      }
      dict incr listed $name
      set source [check_scan_driver [[$inst findITerm SI] getNet]]
      if {$source ne $previous && $source ne "$previous/QN"} {
        lappend problems "chain $chain: $name takes its scan data from '$source', not from $previous"
      }
      set ports [tve_clock_root [$inst findITerm CLK]]
      if {[lsearch -glob $ports $pattern] < 0} {
        lappend problems "chain $chain: $name is clocked from {$ports}, not $pattern"
      }
      if {[dict exists $flop_domains $name]} {
        if {[dict get $flop_domains $name] ne $pattern} {
          lappend problems "chain $chain: spare $name belongs to [dict get $flop_domains $name]"
        } elseif {$source eq $previous || $source eq "$previous/QN"} {
          dict set spares_on_chains $name $chain
        }
      }
      set previous $name
    }
    set source [check_scan_driver [[$block findBTerm $end] getNet]]
    if {$source ne "$previous/QN"} {
      lappend problems "chain $chain: $end takes '$source', not the last stage $previous"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]} {
    lappend problems "scan flop [$inst getName] is in no chain"
  }
}
dict for {name count} $listed {
  if {$count > 1} {
    lappend problems "$name stands in $count chains"
  }
}
dict for {name domain} $flop_domains {
  if {![dict exists $spares_on_chains $name]} {
    lappend problems "spare flop $name is not linked into a $domain chain"
  }
}
foreach {pattern chains} $domains {
  set stages [lmap chain $chains {lindex [dict get $lengths $chain] 1}]
  if {[tcl::mathfunc::max {*}$stages] - [tcl::mathfunc::min {*}$stages] > 1} {
    lappend problems "$pattern chains differ by more than one stage: $stages"
  }
}

# At the top, scan_in[i] runs through the four slices in turn into the top's stages.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tve_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort $slices]
foreach {pattern chains} $domains {
  foreach chain $chains {
    set previous "scan_in\[$chain\]"
    foreach slice $slices {
      set source [check_scan_driver [[$block findITerm "$slice/scan_in\[$chain\]"] getNet]]
      if {$source ne $previous} {
        lappend problems "chain $chain: $slice/scan_in\[$chain\] takes '$source', not $previous"
      }
      set previous "$slice/scan_out\[$chain\]"
    }
  }
}

foreach problem $problems {
  puts "spares check: $problem"
}
puts "spares check: $::env(DESIGN_NAME), [dict get $counts logic] gates and [dict get $counts tie] tie cells,\
  [dict get $counts held] fixed on their places; [dict size $spares_on_chains] of [dict get $counts flop] spare\
  flops on a chain of their domain"
puts [format "spares check: chains %s, spare flops up to %.1f um from their grid places" \
  [lmap chain [lsort -integer [dict keys $lengths]] {lindex [dict get $lengths $chain] 1}] $moved]
if {[llength $problems] > 0} {
  puts "spares check: FAIL, [llength $problems] problems"
  exit 1
}
puts "spares check: PASS"
