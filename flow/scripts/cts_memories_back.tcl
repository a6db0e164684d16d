# memories back on the register tree, each on a copy of the nearest leaf buffer of the net it came from
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl

proc tve_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set drives_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register && [tve_net_driver $current] ne "NULL"} {
      lappend leaves $current
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::tve_memory_clocks {
  lassign $entry name pin_name net_name
  set inst [$block findInst $name]
  set leaves [tve_leaf_nets [$block findNet $net_name]]
  if {![llength $leaves]} {
    utl::error FLW 931 "cts: no register leaf below $net_name for $name/$pin_name"
  }
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    set driver [[tve_net_driver $leaf] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaf_driver [[tve_net_driver $best] getInst]
  # A memory clock pin (25 fF on the register files) that shared a BUFx24 leaf with 20
  # registers gave 84.7 ps of clock pin slew at TT against 60 (second layout pass of
  # release 1.1), so each memory pin gets a copy of the nearest leaf buffer, on the same
  # input, beside the pin.
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_memory_[$inst getId]_$pin_name"]
  [$copy findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_memory_[$inst getId]_$pin_name"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  utl::report "cts: $name/$pin_name on a copy of [$leaf_driver getName], whose leaf was [format %.1f [expr {$best_distance / double($unit)}]] um away"
}

# The block clock pins hang on trunks from the net they came from: one buffer beside that
# net's driver for all of them, so the root net stays short, then for each pin one buffer
# halfway and one beside the pin. The driver, the clock mux, is sized up, since it drives
# the tree's root and the trunk.
set master [[ord::get_db] findMaster $::env(TVE_CTS_TRUNK_BUFFER)]
set trunks [dict create]
foreach entry $::tve_slice_clocks {
  lassign $entry name pin_name net_name
  set pin [[$block findInst $name] findITerm $pin_name]
  set source [$block findNet $net_name]
  set driver [tve_net_driver $source]
  if {$driver eq "NULL"} {
    utl::error FLW 932 "cts: $net_name has no driver for $name/$pin_name"
  }
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] root_x root_y
  if {![dict exists $trunks $net_name]} {
    set larger [string map {x1_ x2_} [[$driver_inst getMaster] getName]]
    if {$larger ne [[$driver_inst getMaster] getName] && [[ord::get_db] findMaster $larger] ne "NULL"} {
      $driver_inst swapMaster [[ord::get_db] findMaster $larger]
      utl::report "cts: [$driver_inst getName] sized up to $larger"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_trunk_$net_name"]
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block "clknet_trunk_$net_name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    dict set trunks $net_name $net
  }
  set net [dict get $trunks $net_name]

  lassign [$pin getAvgXY] found pin_x pin_y
  # below the pin, in the spine
  set pin_y [expr {int($pin_y) - 2000}]
  set xs [list [expr {($root_x + $pin_x) / 2}] $pin_x]
  set ys [list [expr {($root_y + $pin_y) / 2}] $pin_y]
  foreach stage {1 2} x $xs y $ys {
    set buffer [odb::dbInst_create $block $master "clkbuf_trunk_[string map {/ _} $name]_${pin_name}_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_trunk_[string map {/ _} $name]_${pin_name}_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  $pin connect $net
  utl::report "cts: $name/$pin_name on a trunk from $net_name"
}
