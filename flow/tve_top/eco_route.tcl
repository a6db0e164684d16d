# Global routing settings of the top's hold ECO (flow/scripts/eco_hold.tcl), given to that
# stage alone as FASTROUTE_TCL by the Makefile, and the repeaters on long nets near the
# slew limit, made at the end of that stage's incremental global route, after its hold
# repair: made ahead of the repair, their nets had no parasitics (the edit drops a net's
# extracted wires), so the repair read the lane 3 paths through them as fast and put a
# 126 ps delay cell on pt_valid[3], and setup fell from +13.9 ps to -64.6 ps.
source $::env(PLATFORM_DIR)/fastroute.tcl

# A net whose slew on the extracted wires of the routed database (5_eco.spef) exceeds this
# share of the limit, and whose farthest load stands at least tve_slew_reach um from its
# driver, gets a repeater half way. In the top's build of 05fd7db the net from pt_valid[3]'s
# port buffer (wire2272) runs 228 um on M6 to the ingress's lane 3 at x 229.5 um; eco.tcl
# moved that buffer to SLVT for a slew over the limit on this flow's extraction, and
# signoff's extraction still read 331.6 ps at SS against 320 ps. A faster flavour does not
# shorten a wire, and the two extractions differ by a few per cent, hence the margin.
set ::tve_slew_share 0.9
set ::tve_slew_reach 100.0
set ::tve_slew_master BUFx16f_ASAP7_75t_R

# the loads' pins over share x limit at any corner, from report_check_types
proc tve_slew_pins {share} {
  set limit 320.0
  set_max_transition [expr {$limit * $share}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc tve_slew_repeaters {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::tve_slew_master]
  if {$master eq "NULL"} {
    error "eco slew: no master $::tve_slew_master"
  }
  set nets [dict create]
  foreach name [tve_slew_pins $::tve_slew_share] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # a port or a pin the database does not know: reported, not repaired
      puts "eco slew: $name is not an instance pin, left as it is"
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set count 0
  set repeaters {}
  dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      puts "eco slew: net $name is a clock, supply or port net, left as it is"
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
      puts "eco slew: net $name has no driver or no load, left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far 0
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      incr sx $x
      incr sy $y
    }
    set far_um [expr {double($far) / $dbu}]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {$far_um < $::tve_slew_reach} {
      puts [format "eco slew: net %s from %s, farthest load %.1f um, left as it is" $name $driver_name $far_um]
      continue
    }
    # half way from the driver to the loads' centre
    set x [expr {($dx + $sx / [llength $loads]) / 2}]
    set y [expr {($dy + $sy / [llength $loads]) / 2}]
    incr count
    set repeater [odb::dbInst_create $block $master "slew_repeater_$count"]
    set out [odb::dbNet_create $block "net_slew_repeater_$count"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend ::tve_slew_nets $net $out
    lappend repeaters $repeater
    puts [format "eco slew: net %s from %s, %d loads, farthest %.1f um: slew_repeater_%d at (%.1f, %.1f) um" \
      $name $driver_name [llength $loads] $far_um $count [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "eco slew: $count repeaters"
  if {!$count} {
    return
  }
  # only the repeaters are legalized: every other placed cell is locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # the split nets are routed again by the incremental route that this stage ends
  foreach net $::tve_slew_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {[info commands tve_global_route] eq ""} {
  rename global_route tve_global_route
  proc global_route {args} {
    # The incremental route of the hold buffers' nets stopped on GRT-0116 with two M2 edges
    # over capacity at every reserve tried (25%, 10%, 0%): the routed wires already fill
    # them. It may end with that overflow; the detailed router that follows routes the nets
    # as the grid really is.
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
      set ::tve_slew_nets {}
      tve_slew_repeaters
    }
    tve_global_route {*}$args
  }
}
