# Threshold swaps after the top's hold ECO, on its routed database (5_route.odb, a copy of
# 5_route_hold.odb), ahead of the final report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TVE_ROOT)/flow/scripts/eco_util.tcl
# The hold ECO's buffers were placed and timed before their wires existed (a delay cell on
# pt_data[74], legalized away from the port, drove 12 fF of new wire at 216 ps of slew and
# its path missed setup by 2.1 ps at SS), so setup is read from the extracted wires again.
tve_eco_load $::env(RESULTS_DIR)/5_eco_late.spef

set margin [expr {$::env(TVE_ECO_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(TVE_ECO_HOLD_MARGIN) * 1e-12}]
set db [ord::get_db]
puts "eco late: before, [tve_eco_slacks]"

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

set original [tve_eco_masters]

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
    if {$name eq "" || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    # delay cells and clock buffers are left alone: a faster one would undo the hold ECO or
    # move a clock arrival
    if {[string match HB* $master]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || ![tve_eco_swap $inst]} continue
    # a swap is kept only where every hold path through the cell keeps the hold margin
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

puts "eco late: $swaps swaps to a faster flavour, $kept_back kept back for hold; after, [tve_eco_slacks]"
report_checks -path_delay max -group_path_count 3 -digits 1

# as in eco.tcl, the swaps go to 5_eco_swaps.tcl for eco_apply.tcl to make on a fresh copy
tve_eco_write_swaps $original
