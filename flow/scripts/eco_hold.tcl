# Hold buffers on the routed database, after the threshold swaps (eco.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

set block [ord::get_db_block]
set margin $::env(TVE_ECO_HOLD_MARGIN)
set before [sta::worst_slack_cmd min]
puts [format "eco hold: before, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {$before * 1e12}]]
if {$before * 1e12 >= $margin} {
  puts "eco hold: no endpoint under the $margin ps margin"
  orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
  exit
}

set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning

# Only the new buffers are legalized: every cell that was placed before is locked, so
# that no routed wire has to move.
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco hold: [llength $added] buffers"

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# pins that an earlier attempt's detailed route found without an access point
# (DRT-1231): their nets are routed again too (flow/eco_hold_retry.sh)
set retry_file $::env(RESULTS_DIR)/5_6_eco_hold_pins.txt
if {[file exists $retry_file]} {
  set file [open $retry_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco hold: pin $pin of $retry_file is not in the design"
    }
    set net [$iterm getNet]
    puts "eco hold: net [$net getName] of $pin routed again"
    dict set touched [$net getName] $net
  }
  close $file
}
# only the nets that the new buffers split, and those above, are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
puts [format "eco hold: after (global route wires on the touched nets), setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
orfs_write_db $::env(RESULTS_DIR)/5_route_hold.odb
