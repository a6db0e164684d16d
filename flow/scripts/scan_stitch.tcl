# Scan, second step (POST_GLOBAL_PLACE_SKIP_IO_TCL): the scan flops are stitched into
# chains by location (doc/physical.rst, Scan insertion).
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl

# spare cells first, so that the stitch takes their flops into the chains of their domains
if {[env_var_exists_and_non_empty TVE_SPARE_GATES]} {
  source $::env(TVE_ROOT)/flow/spares/spares.tcl
}

# a strip's flops walked upward in bins of bin um, west to east and back in turn, so that
# each link is short
proc tve_scan_order {insts bin} {
  set points {}
  foreach inst $insts {
    lassign [tve_inst_xy $inst] x y
    lappend points [list [expr {int(floor($y / $bin))}] $x $inst]
  }
  set ordered {}
  set rows [dict create]
  foreach point $points {
    dict lappend rows [lindex $point 0] $point
  }
  foreach row [lsort -integer [dict keys $rows]] {
    if {$row % 2 == 0} {
      set sorted [lsort -real -increasing -index 1 [dict get $rows $row]]
    } else {
      set sorted [lsort -real -decreasing -index 1 [dict get $rows $row]]
    }
    foreach point $sorted {
      lappend ordered [lindex $point 2]
    }
  }
  return $ordered
}

proc tve_scan_stitch {} {
  set block [ord::get_db_block]
  set bin $::env(TVE_SCAN_BIN)
  set domains $::env(TVE_SCAN_DOMAINS)

  # Scan flops by clock root: TVE_SCAN_DOMAINS pairs a clock port (glob) with the chains
  # that it feeds, so that no chain crosses from one clock tree to another and no lockup
  # latch is needed.
  set members [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [tve_clock_root [$inst findITerm CLK]]
    set chains ""
    foreach {pattern list} $domains {
      if {[lsearch -glob $root $pattern] >= 0} {
        set chains $list
        break
      }
    }
    if {$chains eq ""} {
      utl::error FLW 920 "scan: [$inst getName] has clock ports '$root', in no domain of TVE_SCAN_DOMAINS"
    }
    dict lappend members $chains $inst
  }

  # the chains stage by stage, for the scan shift check; SDFHx* has only QN, so every
  # stage inverts
  set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
  puts $record "# scan chains of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl; every stage inverts (QN)"
  foreach {pattern chains} $domains {
    set insts [expr {[dict exists $members $chains] ? [dict get $members $chains] : {}}]
    # a domain with k chains is cut into k upright strips of equal count, west to east
    set by_x {}
    foreach inst $insts {
      lappend by_x [list [lindex [tve_inst_xy $inst] 0] $inst]
    }
    set by_x [lsort -real -index 0 $by_x]
    set count [llength $by_x]
    set strips [llength $chains]
    for {set s 0} {$s < $strips} {incr s} {
      set first [expr {$count * $s / $strips}]
      set last [expr {$count * ($s + 1) / $strips - 1}]
      set strip {}
      foreach point [lrange $by_x $first $last] {
        lappend strip [lindex $point 1]
      }
      set chain [lindex $chains $s]
      tve_scan_link $block $chain [tve_scan_order $strip $bin] $record
    }
  }
  close $record
}

proc tve_scan_link {block chain order record} {
  set head [tve_port_net $block "scan_in\[$chain\]"]
  set lower 0
  foreach iterm [$head getITerms] {
    if {![$iterm isOutputSignal]} {
      set lower 1
    }
  }
  if {[llength $order] == 0} {
    puts $record "chain $chain stages 0"
    utl::report "scan: chain $chain has no stage at this level"
    if {!$lower} {
      utl::error FLW 921 "scan: chain $chain is empty and scan_in\[$chain\] drives nothing"
    }
    return
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set out [$port getNet]
  if {$lower} {
    # At the top, scan_in[i] drives a slice's chain: this level's stages follow that chain
    # from what drives scan_out[i] (u_slice3/scan_out[i]), so the slices keep their
    # synthesized scan inputs.
    set driver [tve_net_driver $out]
    if {$driver eq "NULL"} {
      utl::error FLW 922 "scan: scan_out\[$chain\] has no driver to follow"
    }
    set start [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set net $out
  } else {
    # at the slice, scan_in[i] drives nothing and the chain starts there
    set start "scan_in\[$chain\]"
    set net $head
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[llength $order]_$chain\_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  if {$lower} {
    # the lower level's net keeps the port's name unless renamed, and the written netlist
    # would then join it to the port
    $port disconnect
    $out rename "lower_scan_out_$chain"
    $port connect $net
  } else {
    # the tie-fed buffer of scan_out[i] moves onto the last flop
    set driver [tve_net_driver $out]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $net
      tve_drop_lone_tie $old
    } else {
      $port disconnect
      tve_drop_lone_tie $out
      $port connect $net
    }
  }
  puts $record "chain $chain stages [llength $order] start $start end scan_out\[$chain\]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
  utl::report "scan: chain $chain of [llength $order] stages, $start to scan_out\[$chain\]"
}

tve_scan_stitch
