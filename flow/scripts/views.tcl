# timing view of one corner and the abstract, from the routed slice
set corner $::env(TVE_VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TVE_ODB)

# a view carries no input driver: write_timing_model would count it into every arc
rename set_driving_cell keep_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(TVE_SDC_FILE)
rename set_driving_cell {}
rename keep_driving_cell set_driving_cell

source $::env(LAYER_PARASITICS_FILE)
if {$::env(TVE_SPEF) ne ""} {
  read_spef $::env(TVE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  # placed views, for an early start of the top
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(TVE_VIEWS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(TVE_VIEWS)/$::env(DESIGN_NAME)_$corner.lib

# the slice's signal layers, M1 to M5, are closed to the top
if {$corner eq "slow" && $::env(TVE_ABSTRACT)} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  for {set level 1} {$level <= 5} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  set path $::env(TVE_VIEWS)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $path

  # M6 holds only the supply pins: no whole-block obstruction there, or the top's vias are refused
  set file [open $path]
  set lef [read $file]
  close $file
  regsub {\n    LAYER M6 ;\n     RECT [^\n]*} $lef {} lef
  set file [open $path w]
  puts -nonewline $file $lef
  close $file
}
