# the routed database, timed on its extracted wires, which are also written to spef
proc tve_eco_load {spef} {
  load_design 5_route.odb 5_route.sdc

  set ::clock_tree_built 1
  read_sdc $::env(TVE_SDC_FILE)
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc tve_eco_slacks {} {
  return [format "setup %.1f ps, hold %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# kit cell to the next faster flavour (R to L to SL), 1 if it moved
proc tve_eco_swap {inst} {
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} {
    return 0
  }
  set twin [[ord::get_db] findMaster $stem[expr {$vt eq "R" ? "L" : "SL"}]]
  if {$twin eq "NULL"} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# instance name -> master name
proc tve_eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# changed masters to 5_eco_swaps.tcl, for eco_apply.tcl
proc tve_eco_write_swaps {original} {
  set file [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $original [$inst getName]] && [dict get $original [$inst getName]] ne $master} {
      puts $file [list [$inst getName] $master]
    }
  }
  close $file
}

# A chain of buffers fed from net, one for each entry of masters, all placed at location.
# Buffers are named prefix_N and their nets net_prefix_N, with N counted on from the last
# chain of that prefix in the session. Returns the chain's last net.
proc tve_buffer_chain {net masters location prefix net_prefix} {
  set block [ord::get_db_block]
  foreach master $masters {
    set index [incr ::tve_chain_count($prefix)]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${net_prefix}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  return $net
}
