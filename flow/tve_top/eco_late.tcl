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

# A cell to its next faster flavour, kept only where every hold path through it keeps the
# hold margin: returns swapped, kept_back or skipped.
proc tve_late_swap {cell} {
  if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} {
    return skipped
  }
  set master [[$inst getMaster] getName]
  # delay cells and clock buffers are left alone: a faster one would undo the hold ECO or
  # move a clock arrival
  if {[string match HB* $master]} {
    return skipped
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return skipped
    }
  }
  if {![tve_eco_swap $inst]} {
    return skipped
  }
  if {[tve_hold_through $cell] < $::tve_hold_margin} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    return kept_back
  }
  return swapped
}

set ::tve_hold_margin $hold_margin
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
    if {$name eq ""} continue
    switch [tve_late_swap $cell] {
      swapped {incr changed}
      kept_back {incr kept_back}
    }
  }
  if {$changed == 0} {
    break
  }
  incr swaps $changed
}

puts "eco late: $swaps swaps to a faster flavour, $kept_back kept back for hold; after, [tve_eco_slacks]"
report_checks -path_delay max -group_path_count 3 -digits 1

# Flat rounds. The slice's timing view holds each input pin's setup as one figure taken at a
# sharp edge, while the top drives the slices' pins at up to 270 ps of slew at SS, which the
# slice's first cells turn into delay: at release 1.3's release build the view read paths
# into the slices' pins 25 to 80 ps better than flat timing did, and one of them (scan_in[0]
# into u_slice0) missed by 8.6 ps flat while the top read +60.2 ps. So the ECO also times
# the top flat with the slices' final netlists and wires (eco_flat.tcl, in sta), and gives
# the top's cells on crossing paths under the margin their faster flavour, with the same
# hold rule. The netlist that sta reads is written from this session after each round.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  # as in eco_apply.tcl, or the written netlist joins the net to the port of its name
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL" && $other ne [$bterm getNet]} {
    $other rename "[$bterm getName]_inner"
  }
}
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set flat_libs [glob -nocomplain $nldm/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]
if {[llength $flat_libs] != 15} {
  utl::error FLW 931 "eco late: [llength $flat_libs] slow cell libraries in $nldm, not 15"
}
foreach memory {fakeram7_256x34 fakeram7_128x64 fakeregfile_128x64 fakeram_256x128} {
  lappend flat_libs $nldm/$memory.lib
}
set ::env(TVE_FLAT_LIBS) $flat_libs
set ::env(TVE_FLAT_SLICE_NETLIST) $::env(TVE_BUILD)/tve_slice/final.v
set ::env(TVE_FLAT_SLICE_SPEF) $::env(TVE_BUILD)/tve_slice/final.spef
set ::env(TVE_FLAT_TOP_NETLIST) $::env(RESULTS_DIR)/5_eco_late_flat.v
set ::env(TVE_FLAT_TOP_SPEF) $::env(RESULTS_DIR)/5_eco_late.spef
set ::env(TVE_FLAT_SDC) $::env(TVE_ROOT)/flow/constraints/tve_top.func.sdc
set ::env(TVE_FLAT_CELLS) $::env(RESULTS_DIR)/5_eco_late_flat.txt
set flat_swaps 0
set flat_kept 0
for {set round 0} {1} {incr round} {
  write_verilog $::env(TVE_FLAT_TOP_NETLIST)
  file delete -force $::env(TVE_FLAT_CELLS)
  # the sign-off modes' view of scan_en (held low), as tools/flat_timing.sh reads it
  set log $::env(LOG_DIR)/5_7_eco_late_flat_$round.log
  exec env -u TVE_FLOW sta -no_init -no_splash -threads 1 -exit $::env(TVE_ROOT)/flow/tve_top/eco_flat.tcl >& $log
  set file [open $::env(TVE_FLAT_CELLS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {![regexp {^worst (\S+)$} [lindex $lines 0] -> worst] || ![regexp {^under (\d+)$} [lindex $lines end] -> under]} {
    utl::error FLW 932 "eco late: $::env(TVE_FLAT_CELLS) is not complete"
  }
  set cells [dict create]
  set crossing 0
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 3 || [lindex $line 0] ne "path"} {
      utl::error FLW 933 "eco late: line not understood in $::env(TVE_FLAT_CELLS): $line"
    }
    incr crossing
    foreach name [lindex $line 2] {
      set cell [sta::find_instance $name]
      if {$cell eq "NULL" || $cell eq ""} {
        utl::error FLW 934 "eco late: flat timing names $name, which the top does not have"
      }
      dict set cells $name $cell
    }
  }
  puts "eco late: flat round $round, worst setup $worst ps, $under paths under the margin, $crossing of them across a slice's edge"
  if {$crossing == 0 || $round == $::env(TVE_ECO_ROUNDS)} {
    break
  }
  set changed 0
  dict for {name cell} $cells {
    switch [tve_late_swap $cell] {
      swapped {incr changed}
      kept_back {incr flat_kept}
    }
  }
  if {$changed == 0} {
    break
  }
  incr flat_swaps $changed
}
puts "eco late: flat rounds gave $flat_swaps swaps, $flat_kept kept back for hold; top's own view after, [tve_eco_slacks]"

# as in eco.tcl, the swaps go to 5_eco_swaps.tcl for eco_apply.tcl to make on a fresh copy
tve_eco_write_swaps $original
