# The highlights need the GUI, so the script sources itself again inside it (offscreen).
if {![gui::enabled]} {
  read_db $::env(TVE_ODB)
  gui::show "source [info script]" false
} else {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
      gui::highlight_inst $name 7
    } elseif {[$inst isDoNotTouch]} {
      gui::highlight_inst $name 0
    } else {
      gui::highlight_inst $name 1
    }
  }
  save_image -resolution $::env(TVE_IMAGE_RESOLUTION) $::env(TVE_IMAGE)
}
