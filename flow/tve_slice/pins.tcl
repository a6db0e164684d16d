source $::env(TVE_ROOT)/flow/scripts/place_util.tcl

lassign [die_box] die_left die_bottom die_right die_top
lassign [core_box] left bottom right top

# ring feedthrough: west and east edges at the same heights, so neighbours meet across the channel
set ring_in [ports_like ring_in_*]
set ring_out [ports_like ring_out_*]
set y [expr {$bottom + 4.32}]
foreach in $ring_in out $ring_out {
  place_pin -pin_name $in -layer M4 -location [list $die_left $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $out -layer M4 -location [list $die_right $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y + 0.576}]
}

# south edge, west to east: west merge, lane, clocks and scan, records, east merge
set west [concat [ports_like bw_up_*] [ports_like bw_dn_*]]
set lane [ports_like pt_*]
set middle [concat clk ring_clk rst_n ring_rst_n [ports_like scan_*]]
set records [ports_like rec_*]
set east [concat [ports_like be_up_*] [ports_like be_dn_*]]
place_groups_bottom M5 [expr {$left + 1}] [expr {$right - 1}] [list $west $lane $middle $records $east]
