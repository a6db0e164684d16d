# Timing ECO on the routed database (5_route.odb), ahead of the final report.
# Slack is read from extracted wires; where setup or hold misses, repair_timing
# edits the netlist, the touched nets lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
set_propagated_clock [all_clocks]

proc read_extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner [sta::corner_names] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

read_extracted 5_eco_before
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
report_checks -path_delay max -group_path_count 3 -digits 1

if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_eco.odb
  exit
}

# cells before the repair, to find what it touched
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TVE_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TVE_ECO_HOLD_MARGIN)
detailed_placement

set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend touched $inst
  }
}
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: [llength $touched] cells added, resized or moved, [dict size $nets] nets routed again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$arguments

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extracted 5_eco_after
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 3 -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
