source $::env(TVE_ROOT)/flow/scripts/place_util.tcl

lassign [core_box] left bottom right top
lassign [master_size fakeram7_256x34] bank_width bank_height
lassign [master_size fakeram7_128x64] pending_width pending_height

# edge banks: two columns of three above the port band, pins facing the logic between them
# rd_out[0] lies 48 nm above a bank's lower edge, so abutted banks break M4 spacing at that
# pin: leave one row pair between them
set banks [instances_of fakeram7_256x34 6]
set base [snap_up [expr {$bottom + $::env(TVE_PORT_BAND)}]]
set pitch [snap_up [expr {$bank_height + 0.54}]]
foreach name [lrange $banks 0 2] row {0 1 2} {
  place_fixed $name $left [expr {$base + $row * $pitch}] MY
}
foreach name [lrange $banks 3 5] row {0 1 2} {
  place_fixed $name [expr {$right - $bank_width}] [expr {$base + $row * $pitch}] R0
}

# pending banks side by side at the north end of the logic column, pins facing each other
set pending [instances_of fakeram7_128x64 2]
set free [expr {$right - $left - 2 * $bank_width - 2 * $pending_width}]
set y [snap_down [expr {$top - $pending_height}]]
place_fixed [lindex $pending 0] [expr {$left + $bank_width + $free / 4}] $y MY
place_fixed [lindex $pending 1] [expr {$right - $bank_width - $free / 4 - $pending_width}] $y R0
