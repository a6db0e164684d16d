# Reset placement at the top, ahead of legalization.
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# cells on the path from a register named like pattern back from net, at most depth deep
proc tve_path_to {net pattern depth} {
  set driver [tve_net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[string match $pattern [$inst getName]]} {
    return [list $inst]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set path [tve_path_to [$iterm getNet] $pattern [expr {$depth - 1}]]
    if {$path ne ""} {
      return [concat [list $inst] $path]
    }
  }
  return ""
}

for {set slice 0} {$slice < 4} {incr slice} {
  set pin [[$block findInst u_slice$slice] findITerm rst_n]
  # the database keeps the netlist's escaped brackets in the name
  set pattern "u_clock_reset.g_pipeline*$slice*.main_stage*$::env(TVE_RESET_LAST_STAGE)*"
  set path [tve_path_to [$pin getNet] $pattern 4]
  if {$path eq ""} {
    utl::error FLW 960 "reset placement: no pipeline register behind u_slice$slice/rst_n"
  }
  # The stage and its gates go beside the slice's rst_n pin. Left to the placer, the stage
  # sat by the synchronizer, and its wire to u_slice3 (192 ps) came on top of the slice's
  # own reset fanout, which the slice's rst_n budget does not cover.
  lassign [$pin getAvgXY] found x y
  set y [expr {int($y) - 3 * $unit}]
  foreach inst $path {
    $inst setLocation [expr {int($x)}] $y
  }
  puts "reset placement: [llength $path] cells beside u_slice$slice/rst_n: [join [lmap inst $path {$inst getName}]]"
}

# The moved cells' inputs (the stage before, scan_mode) now cross the die after the
# placement repair has run (862 ps of slew at SS without this repair, against 320).
# scan_mode is held at 0 in the functional SDC, which hides its slew from the repair, and
# sign-off judges slew with it free, so the repair runs with it free.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
