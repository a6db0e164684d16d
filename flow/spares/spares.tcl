# Spare cells in the global-placement hook, ahead of the scan stitch: clusters of tied gates
# and scan flops on a grid over the region and beside the ring stations.
source $::env(TVE_ROOT)/flow/spares/spares_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]
foreach name [concat $::env(TVE_SPARE_FLOP) $::env(TVE_SPARE_TIE) \
    [dict keys $::env(TVE_SPARE_GATES)] [dict keys $::env(TVE_SPARE_STATION_GATES)]] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 952 "spares: no master $name"
  }
}
spare_free_space $block

# clusters on the grid
set clusters {}
set pitch $::env(TVE_SPARE_PITCH)
if {[env_var_exists_and_non_empty TVE_SPARE_REGION]} {
  lassign $::env(TVE_SPARE_REGION) left bottom right top
} else {
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
    left bottom right top
}
set columns [expr {max(1, round(($right - $left) / $pitch))}]
set rows [expr {max(1, round(($top - $bottom) / $pitch))}]
set step_x [expr {($right - $left) / $columns}]
set step_y [expr {($top - $bottom) / $rows}]
puts [format "spares: grid of %d x %d points at %.1f x %.1f um" $columns $rows $step_x $step_y]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$left + $step_x * ($column + 0.5)}]
    set y [expr {$bottom + $step_y * ($row + 0.5)}]
    lappend clusters [list [format "x%d_y%d" [expr {round($x)}] [expr {round($y)}]] $x $y \
      $::env(TVE_SPARE_GATES) $::env(TVE_SPARE_FLOPS)]
  }
}

# A station's cluster stands at the median of the station's flops on the station domain's
# clock (the first domain of TVE_SPARE_STATION_FLOPS). Without its pins, the first global
# placement can leave a station far from where it will stand (the slice's in the north-west
# corner, 150 um from its place at the south edge), so the cluster is placed here only for
# the stitch and moves to the station after the second global placement
# (flow/spares/spares_post_place.tcl).
set station_domain [lindex $::env(TVE_SPARE_STATION_FLOPS) 0]
foreach station $::env(TVE_SPARE_STATIONS) {
  lassign [spare_station_point $block $station $station_domain] x y
  lappend clusters [list [regsub {^u_} $station {}] $x $y \
    $::env(TVE_SPARE_STATION_GATES) $::env(TVE_SPARE_STATION_FLOPS)]
}

# Cells of each cluster, the flops and the widest first, then the tie cells, each fixed on
# the free spot nearest the cluster's point. The flops are freed after the second global
# placement: left free through it, they followed their chain neighbours up to 141 um away.
set flop_master [$db findMaster $::env(TVE_SPARE_FLOP)]
set tie_master [$db findMaster $::env(TVE_SPARE_TIE)]
set fanout $::env(TVE_SPARE_TIE_FANOUT)
set padding $::env(TVE_SPARE_PADDING)
set scan_enable [tve_port_net $block scan_en]
set clock_nets [dict create]
set logic_spares {}
set tied_off {}
set added {}
set flops 0
set ties 0
set record [dict create]
foreach cluster $clusters {
  lassign $cluster name x y gates flop_counts
  set items {}
  foreach {domain count} $flop_counts {
    for {set k 0} {$k < $count} {incr k} {
      lappend items [list $flop_master $domain]
    }
  }
  set logic {}
  foreach {master count} $gates {
    set master [$db findMaster $master]
    for {set k 0} {$k < $count} {incr k} {
      lappend logic [list [$master getWidth] $master]
    }
  }
  foreach entry [lsort -integer -decreasing -index 0 $logic] {
    lappend items [list [lindex $entry 1] ""]
  }

  set kinds [dict create]
  set inputs {}
  set first [llength $added]
  foreach item $items {
    lassign $item master domain
    set kind [string tolower [regsub {_ASAP7_75t_.*$} [$master getName] {}]]
    set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master "spare_${name}_${kind}_$index"]
    spare_place $inst $x $y $padding FIRM
    if {$domain eq ""} {
      lappend logic_spares $inst
      lappend tied_off $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      dict set record [$inst getName] [list $name]
    } else {
      if {![dict exists $clock_nets $domain]} {
        dict set clock_nets $domain [spare_domain_clock $block $domain]
      }
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm SE] connect $scan_enable
      lappend inputs [$inst findITerm D]
      dict set record [$inst getName] [list $name $domain]
      incr flops
    }
    lappend added $inst
  }

  # tie cells, each for a group of nearby inputs
  set points {}
  foreach iterm $inputs {
    lappend points [list {*}[spare_pin_xy $iterm] $iterm]
  }
  set points [lsort -real -index 0 $points]
  set groups [expr {([llength $points] + $fanout - 1) / $fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * [llength $points] / $groups}] \
      [expr {($group + 1) * [llength $points] / $groups - 1}]]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$group"]
    spare_place $tie $mean_x $mean_y $padding FIRM
    set net [odb::dbNet_create $block "spare_${name}_low_$group"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach point $members {
      [lindex $point 2] connect $net
    }
    incr ties
    lappend added $tie
    lappend tied_off $tie
    dict set record [$tie getName] [list $name]
  }

  set boxes [lmap inst [lrange $added $first end] {$inst getBBox}]
  puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells within %.1f x %.1f um" $name $x $y \
    [llength $boxes] [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]]]
}
puts "spares: [expr {[llength $logic_spares] + $flops}] cells ($flops flops) and $ties tie cells\
  in [llength $clusters] clusters"

# Supplies first: global_connect skips cells that are dont_touch (ODB-0383). A dont_touch
# flop would stop the clock tree builder, so only gates and tie cells get it.
global_connect
foreach inst $tied_off {
  $inst setDoNotTouch 1
}

# the spares by cluster and grid place, for the checks and a metal-only ECO
set file [open $::env(RESULTS_DIR)/spares.txt w]
puts $file "# spare cells of $::env(DESIGN_NAME), written by flow/spares/spares.tcl"
puts $file "# instance master cluster x_um y_um \[domain\]"
foreach inst $added {
  set name [$inst getName]
  lassign [tve_inst_xy $inst] x y
  puts $file [string trimright [format "%s %s %s %.4f %.4f %s" $name [[$inst getMaster] getName] \
    [lindex [dict get $record $name] 0] $x $y [lrange [dict get $record $name] 1 end]]]
}
close $file
