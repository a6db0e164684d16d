# die and core from the synthesized area
set cell_area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    lappend macros --macro [$master getName] $width $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set plan [exec python3 $::env(TVE_ROOT)/flow/floorplan.py $::env(DESIGN_NAME) \
  --cell-area $cell_area {*}$macros --record $::env(RESULTS_DIR)/floorplan.json]
foreach {name value} $plan {
  set ::env($name) $value
}
puts "floorplan: DIE_AREA $::env(DIE_AREA) CORE_AREA $::env(CORE_AREA)"
