source $::env(TVE_ROOT)/flow/scripts/place_util.tcl

lassign [core_box] left bottom right top
lassign [master_size tve_slice] slice_width slice_height
lassign [master_size fakeregfile_128x64] table_width table_height
lassign [master_size fakeram_256x128] bank_width bank_height

# slices in a row above the spine, u_slice0 at the west end
set slices [instances_of tve_slice 4]
set west [snap_across [expr {$left + $::env(TVE_EDGE)}]]
set pitch [snap_across [expr {$slice_width + $::env(TVE_CHANNEL)}]]
set spine_bottom [snap_up [expr {$bottom + $::env(TVE_EDGE)}]]
set slice_bottom [snap_up [expr {$spine_bottom + $::env(TVE_SPINE)}]]
foreach name $slices index {0 1 2 3} {
  place_fixed $name [expr {$west + $index * $pitch}] $slice_bottom R0
}

# merge tables in the spine, each below the channel of its boundary
set tables [instances_of fakeregfile_128x64 3]
foreach name $tables index {0 1 2} {
  set channel [expr {$west + $index * $pitch + $slice_width + ($pitch - $slice_width) / 2}]
  place_fixed $name [snap_across [expr {$channel - $table_width / 2}]] $spine_bottom R0
}

# reorder banks stacked at the east end, pins facing the reorder channel beside u_slice3
set banks [instances_of fakeram_256x128 2]
set x [snap_across [expr {$west + 3 * $pitch + $slice_width + $::env(TVE_REORDER_CHANNEL)}]]
set upper [snap_down [expr {$top - $::env(TVE_EDGE) - $bank_height}]]
# rd_out[0] lies 48 nm above a bank's lower edge, so the banks stand apart to keep M4 spacing there
place_fixed [lindex $banks 0] $x [snap_down [expr {$upper - $bank_height - 0.54}]] R0
place_fixed [lindex $banks 1] $x $upper R0
