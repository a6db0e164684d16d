# Threshold swaps on the routed database (5_route.odb), ahead of the hold ECO.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TVE_ROOT)/flow/scripts/eco_util.tcl
# setup is read from the extracted wires of the routed database
tve_eco_load $::env(RESULTS_DIR)/5_eco.spef

set margin [expr {$::env(TVE_ECO_SETUP_MARGIN) * 1e-12}]
set block [ord::get_db_block]
puts "eco: before, [tve_eco_slacks]"

set original [tve_eco_masters]

set swaps 0
for {set round 0} {$round < $::env(TVE_ECO_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1]
  set changed 0
  foreach end $ends {
    if {[$end slack] >= $margin} {
      break
    }
    # each cell of the path moves to a faster flavour (R to L to SL); the flavours share
    # footprint and pins, so no wire changes and nothing is routed again
    foreach pin [[$end path] pins] {
      incr changed [tve_eco_swap [$block findInst [get_full_name [$pin instance]]]]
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
      incr changed [tve_eco_swap [$block findInst [get_full_name [get_cells -of_objects $driver]]]]
    }
  }
  puts "eco: slew round $round, $changed drivers to a faster flavour"
  if {$changed == 0} {
    break
  }
  incr swaps $changed
}

puts "eco: $swaps swaps to a faster flavour; after, [tve_eco_slacks]"
report_checks -path_delay max -group_path_count 3 -digits 1

# Extraction drops the router's patch wires from this session's database, so the swaps go
# to 5_eco_swaps.tcl, and eco_apply.tcl makes them on a fresh copy.
tve_eco_write_swaps $original
