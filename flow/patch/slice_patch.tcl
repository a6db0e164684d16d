source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]

# A net of the 1.2 base that the patch reads or rewires, checked by its driver, so that a
# base built differently stops the patch instead of wiring the wrong signal.
proc patch_hook {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "patch: no net $name in the base"
  }
  set found ""
  if {[string match port:* $driver]} {
    foreach bterm [$net getBTerms] {
      set found port:[$bterm getName]
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {$found ne $driver} {
    utl::error FLW 971 "patch: net $name is driven by '$found', expected $driver"
  }
  return $net
}

# spares of the base, from the spare stage's record
set spares {}
set file [open $::env(TVE_PATCH_SPARES)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master cluster x y domain
  if {[string match "*_tie_*" $name]} {
    continue
  }
  lappend spares [list $name [regsub {_ASAP7_75t_.*$} $master {}] $x $y $domain]
}
close $file
set used [dict create]

# the nearest unused spare of one of the given kinds (and clock domain, for a flop)
proc patch_spare {kinds x y {domain ""}} {
  global spares used
  set best ""
  set distance 1e9
  foreach spare $spares {
    lassign $spare name kind spare_x spare_y spare_domain
    if {[dict exists $used $name] || [lsearch -exact $kinds $kind] < 0 || $spare_domain ne $domain} {
      continue
    }
    set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$d < $distance} {
      set best $name
      set distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "patch: no spare of kind $kinds left near ($x, $y)"
  }
  dict set used $best 1
  return [[ord::get_db_block] findInst $best]
}

# mean place of the drivers of the given nets
proc patch_centre {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [tve_inst_xy [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 976 "patch: no driver among [lmap net $nets {$net getName}]"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set touched [dict create]
set record {}

# Move a spare input from its tie onto a net. The tie cell stays, because a removed cell would
# change the base layers.
proc patch_connect {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# One gate of the patch on a spare. Each kind that can serve gives its input pins with the index
# of the logical input on each (AOI21 with A1 and A2 joined is a NOR2, AO21 with B left on its
# tie is an AND2); the output goes on a new net.
proc patch_gate {role options inputs output} {
  global block record
  lassign [patch_centre $inputs] x y
  set inst [patch_spare [dict keys $options] $x $y]
  set kind [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  $inst setDoNotTouch 0
  foreach {pin index} [dict get $options $kind] {
    patch_connect $inst $pin [lindex $inputs $index]
  }
  set output [odb::dbNet_create $block $output]
  patch_connect $inst Y $output
  $inst setDoNotTouch 1
  lappend record [list $role [$inst getName] $kind]
  return $output
}

global_route -start_incremental

# hooks in u_ring_station and u_lane_in
# rst_n from the third buffer of its tree: from the first, reload_wanted missed hold by 4.6 ps at FF
set rst_n [patch_hook net4166 place4167/Y]
set ring_rst_n [patch_hook net4215 place4216/Y]
set load [patch_hook net3461 place3462/Y]
set settled_n [patch_hook _05491_ {u_ring_station.g_handshake.settled\[1\]$_SDFF_PN0_/QN}]
set ring_running_n [patch_hook _00427_ {u_ring_station.g_handshake.u_ring_reset_sync.q$_SDFF_PN0_/QN}]
set pending_n [patch_hook _12466_ _41186_/Y]
set write_take_n [patch_hook _12615_ _41366_/Y]
set switch_bit [patch_hook net171 input172/Y]
# pt_valid after its input buffer, ahead of every load: the hold buffer behind it feeds only one
set point_valid [patch_hook net179 input180/Y]

# the four flops: reload_wanted and reload_request on clk, the synchronizer on ring_clk
lassign [patch_centre [list $load $settled_n]] x y
set wanted [patch_spare SDFHx1 $x $y clk]
set request [patch_spare SDFHx1 $x $y clk]
lassign [patch_centre [list $pending_n $ring_running_n]] x y
set meta [patch_spare SDFHx1 $x $y ring_clk]
set synced [patch_spare SDFHx1 $x $y ring_clk]
foreach {role flop} [list reload_wanted $wanted reload_request $request reload_sync.meta $meta reload_sync.q $synced] {
  lappend record [list $role [$flop getName] SDFHx1]
}
set wanted_n [[$wanted findITerm QN] getNet]
set request_n [[$request findITerm QN] getNet]
set meta_n [[$meta findITerm QN] getNet]
set synced_n [[$synced findITerm QN] getNet]

set nor2 {NOR2x1 {A 0 B 1} AOI21x1 {A1 0 A2 0 B 1}}
set nand2 {NAND2x1 {A 0 B 1}}
set inv {INVx1 {A 0}}
set and2 {AND2x2 {A 0 B 1} AO21x1 {A1 0 A2 1}}

# reload_wanted: set under rst_n, cleared by a load
set wanted_d [patch_gate reload_wanted.d {OAI21x1 {A1 0 A2 1 B 2}} [list $wanted_n $load $rst_n] _patch_wanted_d]
patch_connect $wanted D $wanted_d

# reload_request: settled, wanted and no load, cleared under rst_n
set settled_wanted [patch_gate reload_request.and $nor2 [list $settled_n $wanted_n] _patch_settled_wanted]
set request_gate [patch_gate reload_request.nand $nand2 [list $settled_wanted $rst_n] _patch_request_gate]
set request_d [patch_gate reload_request.d $nor2 [list $request_gate $load] _patch_request_d]
patch_connect $request D $request_d

# synchronizer into ring_clk, cleared under ring_rst_n
set ring_reset [patch_gate ring_reset $inv [list $ring_rst_n] _patch_ring_reset]
set meta_d [patch_gate reload_sync.meta.d $nor2 [list $request_n $ring_reset] _patch_meta_d]
patch_connect $meta D $meta_d
set synced_d [patch_gate reload_sync.q.d $nor2 [list $meta_n $ring_reset] _patch_synced_d]
patch_connect $synced D $synced_d

# the answer shares the write's toggle of the request: ~(write_take | reload_ring & ~pending)
set pending [patch_gate pending $inv [list $pending_n] _patch_pending]
set toggle_n [patch_gate toggle {OA21x2 {A1 0 A2 1 B 2}} [list $synced_n $pending $write_take_n] _patch_toggle_n]
set toggle_pin [[ord::get_db_block] findInst _73191_]
if {[[[$toggle_pin findITerm B] getNet] getName] ne [$write_take_n getName]} {
  utl::error FLW 973 "patch: _73191_/B is not on [$write_take_n getName]"
}
patch_connect $toggle_pin B $toggle_n

# reloaded = ~reload_wanted | follow; a marked beat is offered only when reloaded
set ring_running [patch_gate ring_running $inv [list $ring_running_n] _patch_ring_running]
set follow [patch_gate follow $nor2 [list $settled_n $ring_running] _patch_follow]
set waiting [patch_gate waiting $nor2 [list $wanted_n $follow] _patch_waiting]
set offer [patch_gate offer $nand2 [list $waiting $switch_bit] _patch_offer]

# pt_valid and pt_ready gated by the offer: every load of the lane's valid moves behind the gate
set loads {}
foreach iterm [$point_valid getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads $iterm
  }
}
set valid [patch_gate valid $and2 [list $point_valid $offer] _patch_valid]
foreach iterm $loads {
  patch_connect [$iterm getInst] [[$iterm getMTerm] getName] $valid
}
set ready_port [$block findBTerm pt_ready]
set ready_buffer ""
foreach iterm [[$ready_port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set ready_buffer [$iterm getInst]
  }
}
if {$ready_buffer eq "" || ![string match BUF* [[$ready_buffer getMaster] getName]]} {
  utl::error FLW 974 "patch: pt_ready has no output buffer"
}
set ready_logic [[$ready_buffer findITerm A] getNet]
set ready [patch_gate ready $and2 [list $ready_logic $offer] _patch_ready]
patch_connect $ready_buffer A $ready

puts "patch: [llength $record] spares used"
set file [open $::env(RESULTS_DIR)/patch.txt w]
puts $file "# spares used by the reload patch, written by flow/patch/slice_patch.tcl"
puts $file "# role instance kind"
foreach entry $record {
  puts $file $entry
  puts "patch: $entry"
}
close $file

# Pins that an earlier attempt's detailed route found without an access point (DRT-1231):
# their nets are routed again too (flow/eco_hold_retry.sh).
if {[env_var_exists_and_non_empty TVE_PATCH_RETRY] && [file exists $::env(TVE_PATCH_RETRY)]} {
  set file [open $::env(TVE_PATCH_RETRY)]
  foreach pin [split [string trim [read $file]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 977 "patch: pin $pin of $::env(TVE_PATCH_RETRY) is not in the design"
    }
    set net [$iterm getNet]
    puts "patch: net [$net getName] of $pin routed again"
    dict set touched [$net getName] $net
  }
  close $file
}

# only the changed nets are routed again
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "patch: [dict size $touched] nets changed, $rerouted of them had wires"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_patch_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "patch: $violations routing violations after the detailed route"
if {$violations > 0} {
  utl::error FLW 975 "patch: $violations routing violations, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_patch_antennas.log
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_0_base.sdc $::env(RESULTS_DIR)/6_final.sdc
