# Threshold swaps after the top's hold ECO, on its routed database (5_route.odb, a copy of
# 5_route_hold.odb), ahead of the final report.
#
# The hold ECO's buffers are placed and timed before their wires exist. On the fourth pass's
# trial, a delay cell that it put on pt_data[74] was legalized away from the port and drove
# 12 fF of new wire at 216 ps of slew: pt_data[74] into an ingress main_data register then
# missed setup by 2.1 ps at SS. This stage reads the extracted wires again and moves the
# logic cells of each path under TVE_ECO_SETUP_MARGIN to a faster flavour, as
# flow/scripts/eco.tcl does before the hold ECO, but keeps a swap only where every hold
# path through the cell keeps TVE_ECO_HOLD_MARGIN at the fast corner, and leaves delay
# cells (HB*) and clock buffers alone. The swaps go to 5_eco_swaps.tcl, which
# flow/scripts/eco_apply.tcl then makes on a fresh copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_late.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_late.spef
}

set margin [expr {$::env(TVE_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(TVE_ECO_HOLD_MARGIN) * 1e-12}]
set db [ord::get_db]
set block [ord::get_db_block]
puts [format "eco late: before, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

proc tve_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return $stem[expr {$vt eq "R" ? "L" : "SL"}]
  }
  return ""
}

# the worst hold slack of the paths through a cell's outputs, in seconds
proc tve_hold_through {cell} {
  set worst 1.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach end [find_timing_paths -through $pin -path_delay min -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [$end slack])}]
    }
  }
  return $worst
}

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

set swaps 0
set kept_back 0
for {set round 0} {$round < $::env(TVE_ECO_ROUNDS)} {incr round} {
  # the cells of the paths under the margin (the path ends go stale at the next search)
  set cells [dict create]
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
    if {[$end slack] >= $margin} {
      break
    }
    foreach pin [[$end path] pins] {
      set cell [$pin instance]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set changed 0
  dict for {name cell} $cells {
    if {$name eq "" || [catch {sta::sta_to_db_inst $cell} inst]} continue
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    set twin [tve_faster $master]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
    $inst swapMaster [$db findMaster $twin]
    if {[tve_hold_through $cell] < $hold_margin} {
      $inst swapMaster [$db findMaster $master]
      incr kept_back
      continue
    }
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr swaps $changed
}

puts [format "eco late: %d swaps to a faster flavour, %d kept back for hold; after, setup %.1f ps, hold %.1f ps" \
  $swaps $kept_back [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 3 -digits 1

set file [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $original [$inst getName]] && [dict get $original [$inst getName]] ne $master} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
