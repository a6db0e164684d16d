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
orfs_write_db $::env(RESULTS_DIR)/5_route_eco.odb
