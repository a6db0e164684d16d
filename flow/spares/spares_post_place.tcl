# Spares after the second global placement (POST_GLOBAL_PLACE_TCL): each station's cluster
# moves to the median of the station's flops, now that the pins are placed, and every spare
# flop is freed for legalization and the clock tree. The spares list takes the new places.
source $::env(TVE_ROOT)/flow/scripts/scan_util.tcl
source $::env(TVE_ROOT)/flow/spares/spares_util.tcl

set block [ord::get_db_block]
set padding $::env(TVE_SPARE_PADDING)
set domain [lindex $::env(TVE_SPARE_STATION_FLOPS) 0]
set path $::env(RESULTS_DIR)/spares.txt

set file [open $path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set entries {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 958 "spares: [lindex $line 0] of $path is not in the design"
  }
  lappend entries [list $inst {*}[lrange $line 1 end]]
}

# Station clusters: their cells leave the free space first, so that they can take their own
# spots again, then the flops, the gates from the widest and the tie cells go in that order.
set moved [dict create]
foreach station $::env(TVE_SPARE_STATIONS) {
  set cluster [regsub {^u_} $station {}]
  foreach entry $entries {
    if {[lindex $entry 2] eq $cluster} {
      [lindex $entry 0] setPlacementStatus PLACED
    }
  }
}
spare_free_space $block
foreach station $::env(TVE_SPARE_STATIONS) {
  set cluster [regsub {^u_} $station {}]
  lassign [spare_station_point $block $station $domain] x y
  set flops {}
  set gates {}
  set ties {}
  foreach entry $entries {
    lassign $entry inst master owner
    if {$owner ne $cluster} {
      continue
    }
    if {[llength $entry] > 5} {
      lappend flops $inst
    } elseif {[string match TIE* $master]} {
      lappend ties $inst
    } else {
      lappend gates [list [[$inst getMaster] getWidth] $inst]
    }
  }
  set gates [lmap entry [lsort -integer -decreasing -index 0 $gates] {lindex $entry 1}]
  foreach inst [concat $flops $gates $ties] {
    spare_place $inst $x $y $padding FIRM
    dict set moved $inst 1
  }
  puts [format "spares: station cluster %s at (%.1f, %.1f) um, %d flops, %d gates and %d tie cells" \
    $cluster $x $y [llength $flops] [llength $gates] [llength $ties]]
}

set freed 0
foreach entry $entries {
  if {[llength $entry] > 5} {
    [lindex $entry 0] setPlacementStatus PLACED
    incr freed
  }
}
puts "spares: $freed flops freed"

set file [open $path w]
foreach line $lines {
  set inst [expr {[string match "#*" $line] ? "NULL" : [$block findInst [lindex $line 0]]}]
  if {$inst ne "NULL" && [dict exists $moved $inst]} {
    lassign [tve_inst_xy $inst] x y
    set line [string trimright [format "%s %s %s %.4f %.4f %s" {*}[lrange $line 0 2] $x $y [lrange $line 5 end]]]
  }
  puts $file $line
}
close $file
