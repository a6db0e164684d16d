proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc instances_of {master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "[llength $names] instances of $master, $count planned"
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

# 2.16 um is a whole number of rows and of M4 tracks, so macro pins land on track
proc snap_up {value} {
  return [expr {ceil($value / 2.16 - 1e-9) * 2.16}]
}

proc snap_down {value} {
  return [expr {floor($value / 2.16 + 1e-9) * 2.16}]
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# ports whose names match a pattern, in dictionary order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# pin groups along one edge, west to east or south to north, each in a span
# proportional to its pin count
proc spread_groups {edge low high groups} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $low
  foreach group $groups {
    if {![llength $group]} continue
    set end [expr {$start + ($high - $low) * [llength $group] / double($total)}]
    set_io_pin_constraint -region $edge:[format %.3f $start]-[format %.3f $end] -pin_names $group
    set start $end
  }
}

# 0.432 um is a whole number of sites and of M5 tracks
proc snap_across {value} {
  return [expr {ceil($value / 0.432 - 1e-9) * 0.432}]
}

# Pins of each group at fixed points along the bottom edge, in the order given: each group
# takes a span proportional to its pin count and spreads its pins evenly on the layer's
# tracks in that span. The points follow from the die and the lists alone, so a rerun places
# every pin where the last one did, whatever the placement.
proc place_groups_bottom {layer low high groups} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  lassign [$grid getGridPatternX 0] origin count step
  set origin [microns $origin]
  set step [microns $step]
  set width [microns [$tech_layer getWidth]]
  lassign [die_box] die_left die_bottom

  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $low
  foreach group $groups {
    set count [llength $group]
    if {!$count} continue
    set end [expr {$start + ($high - $low) * $count / double($total)}]
    set pitch [expr {max(2, int(floor(($end - $start) / $count / $step))) * $step}]
    set first [expr {($start + $end - ($count - 1) * $pitch) / 2}]
    set track [expr {round(($first - $origin) / $step)}]
    foreach name $group {
      set x [expr {$origin + $track * $step}]
      place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] $die_bottom] \
        -pin_size [list $width [expr {3.5 * $width}]] -force_to_die_boundary
      incr track [expr {round($pitch / $step)}]
    }
    set start $end
  }
}
