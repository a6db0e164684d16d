source $::env(TVE_ROOT)/flow/scripts/place_util.tcl

lassign [core_box] left bottom right top
set spine_top [expr {$bottom + $::env(TVE_EDGE) + $::env(TVE_SPINE)}]
set middle [expr {($left + $right) / 2}]

# lanes enter west beside the spine, the ring above them
spread_groups left [expr {$bottom + 1}] [expr {$spine_top + 20}] [list [ports_like pt_*] [ports_like ring_in_*]]

# records leave east beside the spine, the ring above them
spread_groups right [expr {$bottom + 1}] [expr {$spine_top + 20}] [list [ports_like rec_*] [ports_like ring_out_*]]

# clocks and resets at the south centre, scan beside them
set clocks {clk ring_clk scan_clk rst_n ring_rst_n}
spread_groups bottom [expr {$middle - 30}] [expr {$middle + 30}] \
  [list [ports_like scan_in*] $clocks [concat scan_mode scan_en [ports_like scan_out*]]]
