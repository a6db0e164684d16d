# the threshold swaps that eco.tcl chose, on a fresh copy of the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set file [open $::env(RESULTS_DIR)/5_eco_swaps.tcl]
set count 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "eco: no instance $name"
  }
  $inst swapMaster [$db findMaster $master]
  incr count
}
close $file
puts "eco: $count cells take a faster flavour"

# A net that bears a port's name without reaching the port (the slices' scan-out net, in a
# database stitched before scan_stitch.tcl renamed it) is joined to the port by the written
# netlist: rename it.
foreach bterm [$block getBTerms] {
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL" && $other ne [$bterm getNet]} {
    $other rename "[$bterm getName]_inner"
    puts "eco: net [$bterm getName] reaches no port of that name, renamed [$other getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
