# input ports that reach the slice's pt_ready through logic, on the placed slice
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TVE_ODB)
read_sdc $::env(TVE_SDC_FILE)

set ready [get_ports -quiet pt_ready]
if {[llength $ready] != 1} {
  error "ready paths: no port pt_ready in $::env(TVE_ODB)"
}

set inputs [all_inputs -no_clocks]
if {[llength $inputs] < 100} {
  error "ready paths: only [llength $inputs] input ports found"
}

set reaching {}
foreach port $inputs {
  set paths [find_timing_paths -from $port -to $ready -unconstrained -group_path_count 1]
  if {[llength $paths] > 0} {
    lappend reaching [get_full_name $port]
    report_checks -from $port -to $ready -unconstrained -format full -digits 1
  }
}

puts "ready paths: [llength $inputs] input ports read, [llength $reaching] reach pt_ready"
foreach name $reaching {
  puts "ready paths: $name"
}
if {[llength $reaching] > 0} {
  error "ready paths: pt_ready is not a flop output"
}
