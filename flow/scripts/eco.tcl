# Timing ECO on the routed database (5_route.odb), ahead of the final report.
# Setup is read from the extracted wires. Cells on the worst paths move to a
# faster threshold voltage (R to L to SL): the flavours share footprint and
# pins, so no wire changes and the database needs no new routing.
# Extraction drops the router's patch wires from the session's database, so
# the swaps go to 5_eco_swaps.tcl and eco_apply.tcl makes them on a fresh copy.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TVE_SDC_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

set margin [expr {$::env(TVE_ECO_SETUP_MARGIN) * 1e-12}]
set db [ord::get_db]
set block [ord::get_db_block]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# the faster flavour of a kit cell, or nothing
proc faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return $stem[expr {$vt eq "R" ? "L" : "SL"}]
  }
  return ""
}

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

set swaps 0
for {set round 0} {$round < $::env(TVE_ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
  set changed 0
  foreach end $ends {
    if {[$end slack] >= $margin} {
      break
    }
    foreach pin [[$end path] pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set twin [faster [[$inst getMaster] getName]]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  incr swaps $changed
}

# drivers of nets over the slew limit at any corner, to a faster flavour as well
for {set round 0} {$round < 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set changed 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set twin [faster [[$inst getMaster] getName]]
      if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      incr changed
    }
  }
  puts "eco: slew round $round, $changed drivers to a faster flavour"
  if {$changed == 0} {
    break
  }
  incr swaps $changed
}

puts [format "eco: %d swaps to a faster flavour; after, setup %.1f ps, hold %.1f ps" $swaps \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 3 -digits 1

set file [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $original [$inst getName]] && [dict get $original [$inst getName]] ne $master} {
    puts $file [list [$inst getName] $master]
  }
}
close $file
