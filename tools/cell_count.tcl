# standard cells of a routed level, with fill, tap cells, spares and their tie cells left out
read_db $::env(TVE_ODB)
set block [ord::get_db_block]

set spares {}
if {[info exists ::env(TVE_SPARES)] && $::env(TVE_SPARES) ne ""} {
  set file [open $::env(TVE_SPARES)]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [llength $line] == 0} {
      continue
    }
    dict set spares [lindex $line 0] 1
  }
  close $file
}

set count 0
set area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match "CORE*" $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  if {[string match "FILLER*" $name] || [string match "TAPCELL*" $name] || [string match "DECAP*" $name]
      || [dict exists $spares [$inst getName]]} {
    incr left_out
    continue
  }
  incr count
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cell count: %s %d standard cells, %.1f um2, %d left out" [$block getName] $count $area $left_out]
if {$count == 0} {
  error "cell count: no standard cell found in $::env(TVE_ODB)"
}
