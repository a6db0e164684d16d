# Scan, first step (POST_FLOORPLAN_TCL): every plain flop becomes its scan twin.
#
# DFFHQNx1 and SDFHx1 share CLK, D and QN: the scan flop takes the plain one's
# name, place and nets; SE goes to scan_en and SI is left for scan_stitch.tcl. Clock gates
# get scan_en on their test enable, so gated registers shift. Left out:
#   - flops with an asynchronous reset or set (no scan twin in the library);
#   - the first stage of each synchroniser (instance names *_sync.meta*), which
#     must feed its second stage and nothing else.
# The list of swapped flops is written to $RESULTS_DIR/scan_swapped.txt.

source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl

proc tve_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [tve_port_net $block scan_en]

  set swapped 0
  set kept {}
  set out [open $::env(RESULTS_DIR)/scan_swapped.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_([RLS]L?)$} $master]} {
      set se [$inst findITerm SE]
      set old [$se getNet]
      $se disconnect
      $se connect $scan_en
      tve_drop_lone_tie $old
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match {*_sync.meta*} $name]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "scan: no scan twin for $master ($name)"
    }
    # swapMaster wants equal pin counts: a new instance takes the name and nets
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    puts $out $name
    incr swapped
  }
  close $out
  utl::report "scan: $swapped flops swapped to scan flops, [llength $kept] synchroniser first stages kept"
  foreach name $kept {
    utl::report "scan: kept $name"
  }
  if {$swapped == 0} {
    utl::error FLW 902 "scan: no flop was swapped"
  }
}

tve_scan_swap
