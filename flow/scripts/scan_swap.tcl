# Scan, first step (POST_FLOORPLAN_TCL): every plain flop becomes its scan twin.
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl

proc tve_scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [tve_port_net $block scan_en]

  set swapped 0
  set kept {}
  # the list of swapped flops, for the scan checks
  set out [open $::env(RESULTS_DIR)/scan_swapped.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # clock gates get scan_en on their test enable, so that gated registers shift
    if {[regexp {^ICGx[0-9]+_ASAP7_75t_([RLS]L?)$} $master]} {
      set se [$inst findITerm SE]
      set old [$se getNet]
      $se disconnect
      $se connect $scan_en
      tve_drop_lone_tie $old
      continue
    }
    # flops with an asynchronous reset or set are left out: the library has no scan twin
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    # a synchronizer's first stage must feed its second stage and nothing else
    if {[string match {*_sync.meta*} $name]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "scan: no scan twin for $master ($name)"
    }
    # DFFHQNx* and SDFHx* share CLK, D and QN, but swapMaster wants equal pin counts: a
    # new instance takes the name, place and nets; SI is left for scan_stitch.tcl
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
