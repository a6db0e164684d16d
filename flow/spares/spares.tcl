# Spare cells in the base layers of a routed level: release 1.1's final database gets clusters
# of tied gates and scan flops on a grid and beside the ring stations, and only their nets are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/spares/spares_util.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set domains $::env(TVE_SCAN_DOMAINS)
foreach name [concat $::env(TVE_SPARE_FLOP) $::env(TVE_SPARE_TIE) \
    [dict keys $::env(TVE_SPARE_GATES)] [dict keys $::env(TVE_SPARE_STATION_GATES)]] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 952 "spares: no master $name"
  }
}

# fill out of the rows, as for the hold ECO
remove_fillers
spare_free_space $block

# clock leaves and their domains
set leaves [spare_clock_leaves $block $domains]
foreach {pattern chains} $domains {
  set count [expr {[dict exists $leaves $pattern] ? [llength [dict get $leaves $pattern]] : 0}]
  puts "spares: $count ungated $pattern leaves"
}

# clusters on the grid
set clusters {}
set pitch $::env(TVE_SPARE_PITCH)
lassign $::env(TVE_SPARE_REGION) left bottom right top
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

# A station's cluster stands at the median of its flops on the station domain's tree (the
# first domain of TVE_SPARE_STATION_FLOPS).
set station_domain [lindex $::env(TVE_SPARE_STATION_FLOPS) 0]
foreach station $::env(TVE_SPARE_STATIONS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$station.*" [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [spare_clock_source [[$inst findITerm CLK] getNet]] ports gated
    if {[lsearch -glob $ports $station_domain] < 0} {
      continue
    }
    lassign [tve_inst_xy $inst] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 953 "spares: no $station_domain flop in $station"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -real $xs] $middle]
  set y [lindex [lsort -real $ys] $middle]
  lappend clusters [list [regsub {^u_} $station {}] $x $y \
    $::env(TVE_SPARE_STATION_GATES) $::env(TVE_SPARE_STATION_FLOPS)]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Cells of each cluster, the flops and the widest first, then the tie cells, each on the free
# spot nearest the cluster's point.
set flop_master [$db findMaster $::env(TVE_SPARE_FLOP)]
set tie_master [$db findMaster $::env(TVE_SPARE_TIE)]
set fanout $::env(TVE_SPARE_TIE_FANOUT)
set padding $::env(TVE_SPARE_PADDING)
set spares {}
set logic_spares {}
set added {}
set flops {}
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
    set inst [spare_place $block $master "spare_${name}_${kind}_$index" $x $y $padding]
    if {$domain eq ""} {
      lappend logic_spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    } else {
      lappend inputs [$inst findITerm D]
      lappend flops [list $inst $domain]
    }
    lappend spares $inst
    lappend added $inst
    dict set record [$inst getName] [list $name]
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
    set tie [spare_place $block $tie_master "spare_${name}_tie_$group" $mean_x $mean_y $padding]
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
    dict set record [$tie getName] [list $name]
  }

  set boxes [lmap inst [lrange $added $first end] {$inst getBBox}]
  puts [format "spares: cluster %s at (%.1f, %.1f) um, %d cells within %.1f x %.1f um" $name $x $y \
    [llength $boxes] [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] \
    - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]]]
}
puts "spares: [llength $spares] cells ([llength $flops] flops) and $ties tie cells in [llength $clusters] clusters"

# Supplies first: global_connect skips cells that are dont_touch (ODB-0383).
global_connect
foreach inst $logic_spares {
  $inst setDoNotTouch 1
}

# Flops: enable from the nearest net of the scan enable tree, stitched into their domain's
# chains, clock from an ungated leaf of their domain.
set touched [dict create]
set enables [spare_enable_nets $block]
spare_read_chains $::env(TVE_RELEASE_CHAINS)
foreach {pattern chains} $domains {
  set members {}
  foreach flop $flops {
    lassign $flop inst domain
    if {$domain ne $pattern} {
      continue
    }
    lassign [tve_inst_xy $inst] x y
    if {![dict exists $leaves $pattern]} {
      utl::error FLW 954 "spares: no ungated $pattern leaf for [$inst getName]"
    }
    set leaf [spare_nearest_net [dict get $leaves $pattern] $x $y]
    set enable [spare_nearest_net $enables $x $y]
    [$inst findITerm SE] connect $enable
    dict set touched [$enable getName] $enable
    lappend members [list $inst $x $y $leaf]
  }
  if {[llength $members] == 0} {
    continue
  }

  # Chains of a domain stay within one stage of each other where TVE_SPARE_BALANCE is 1: each
  # flop goes to the chain of its cheapest link that still has room.
  set total [llength $members]
  foreach chain $chains {
    incr total [llength $spare_chain_names($chain)]
  }
  set floor [expr {$total / [llength $chains]}]
  set extra [expr {$total % [llength $chains]}]
  # The top's chains continue through the slices, so they need not be balanced: there each flop
  # takes its cheapest link. Balanced, two of its spares took links 60 um away on another leaf,
  # whose clock pin slew reached 61.1 ps at TT against 60.
  if {!$::env(TVE_SPARE_BALANCE)} {
    set floor 1000000000
    set extra 0
  }
  set high 0
  set planned [dict create]
  foreach chain $chains {
    set length [llength $spare_chain_names($chain)]
    if {$length > $floor + ($extra > 0)} {
      utl::error FLW 955 "spares: chain $chain of $length stages is too long to balance"
    }
    if {$extra > 0 && $length == $floor + 1} {
      incr high
    }
    dict set planned $chain $length
  }
  set pairs {}
  set costs [dict create]
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] inst x y leaf
    foreach chain $chains {
      set cost [lindex [spare_best_link $block $chain $x $y $leaf] 0]
      dict set costs $index $chain $cost
      lappend pairs [list $cost $index $chain]
    }
  }
  set assigned [dict create]
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost index chain
    if {[dict exists $assigned $index]} {
      continue
    }
    set next [expr {[dict get $planned $chain] + 1}]
    if {$next > $floor} {
      if {$next > $floor + 1 || $high >= $extra} {
        continue
      }
      incr high
    }
    dict set planned $chain $next
    dict set assigned $index $chain
  }

  # The greedy choice leaves the last flops far from any chain with room: pairs of flops on
  # different chains swap while that lowers their summed cost.
  set swapped 1
  while {$swapped} {
    set swapped 0
    foreach first [dict keys $assigned] {
      foreach second [dict keys $assigned] {
        set one [dict get $assigned $first]
        set other [dict get $assigned $second]
        if {$one eq $other} {
          continue
        }
        set now [expr {[dict get $costs $first $one] + [dict get $costs $second $other]}]
        set then [expr {[dict get $costs $first $other] + [dict get $costs $second $one]}]
        if {$then < $now - 1e-6} {
          dict set assigned $first $other
          dict set assigned $second $one
          set swapped 1
        }
      }
    }
  }
  # A flop takes the leaf of the flop that it feeds where that is an ungated leaf of its
  # domain, and the nearest leaf only where not: a link between two leaves has their skew
  # and no hold buffer (-12.7 ps at FF on the top, where the chains' balance sends a few
  # flops to a link on another leaf).
  set leaf_nets [lmap entry [dict get $leaves $pattern] {lindex $entry 0}]
  dict for {index chain} $assigned {
    lassign [lindex $members $index] inst x y leaf
    lassign [spare_best_link $block $chain $x $y $leaf] cost position
    set receiver [$block findInst [lindex $spare_chain_names($chain) $position]]
    set clock [[$receiver findITerm CLK] getNet]
    if {[lsearch -exact $leaf_nets $clock] < 0} {
      set clock $leaf
    }
    [$inst findITerm CLK] connect $clock
    dict set touched [$clock getName] $clock
    set net [spare_cut $block $chain $position $inst]
    dict set touched [$net getName] $net
    set enable [[$inst findITerm SE] getNet]
    dict set record [$inst getName] [list [dict get $record [$inst getName]] $pattern [$clock getName] \
      [$enable getName] $chain]
    puts [format "spares: %s on %s, chain %s ahead of %s (cost %.1f)" [$inst getName] [$clock getName] $chain \
      [$receiver getName] $cost]
  }
}
foreach chain [lsort -integer [array names spare_chain_names]] {
  puts "spares: chain $chain of [llength $spare_chain_names($chain)] stages"
}

# Pins that an earlier attempt's detailed route found without an access point (DRT-1231):
# their nets are routed again too (flow/eco_hold_retry.sh).
if {[env_var_exists_and_non_empty TVE_SPARE_RETRY] && [file exists $::env(TVE_SPARE_RETRY)]} {
  set file [open $::env(TVE_SPARE_RETRY)]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 956 "spares: pin $pin of $::env(TVE_SPARE_RETRY) is not in the design"
    }
    set net [$iterm getNet]
    puts "spares: net [$net getName] of $pin routed again"
    dict set touched [$net getName] $net
  }
  close $file
}

# only the changed nets are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "spares: $rerouted nets routed again, [expr {[dict size $touched] - $rerouted}] new nets"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_spares_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "spares: $violations routing violations after the detailed route"
if {$violations > 0} {
  utl::error FLW 957 "spares: $violations routing violations, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_spares_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/6_final.sdc
spare_write_chains $::env(RESULTS_DIR)/scan_chains.txt $::env(DESIGN_NAME)

# the spares by cluster, for the metal-only ECO that uses them
set file [open $::env(RESULTS_DIR)/spares.txt w]
puts $file "# spare cells of $::env(DESIGN_NAME), written by flow/spares/spares.tcl"
puts $file "# instance master cluster x_um y_um \[domain clock_net scan_enable_net chain\]"
foreach inst $added {
  set name [$inst getName]
  lassign [tve_inst_xy $inst] x y
  puts $file [string trimright [format "%s %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [lindex [dict get $record $name] 0] $x $y [lrange [dict get $record $name] 1 end]]]
}
close $file
