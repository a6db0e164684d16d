# Helpers of the scan scripts (scan_swap.tcl, scan_stitch.tcl).

# the net of a port, created if the port has none
proc tve_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a tie cell whose net has no load left is removed with its net
proc tve_drop_lone_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# the output iterm that drives a net, or NULL
proc tve_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The ports that reach a register's clock pin: back through clock gates (CLK
# only), buffers, inverters and any other cell (a clock mux, all inputs).
proc tve_clock_root {clock_iterm} {
  set ports {}
  set nets [list [$clock_iterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 256} {
      utl::error FLW 911 "scan: clock of [[$clock_iterm getInst] getName] not traced"
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [tve_net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm CLK] getNet]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [lsort -unique $ports]
}

# a point's centre in microns
proc tve_inst_xy {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
