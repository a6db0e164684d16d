# A logic spare moved two rows up and left free, as a placement step that did not hold it
# would leave it.
read_db $::env(TVE_ODB)
set block [ord::get_db_block]

set spare NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && [string match NAND2* $master]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  utl::error FLW 991 "case: no NAND2 spare"
}

lassign [$spare getLocation] x y
set height [[$spare getMaster] getHeight]
$spare setPlacementStatus PLACED
$spare setLocation $x [expr {$y + 2 * $height}]
write_db $::env(TVE_CASE_ODB)

set name [$spare getName]
set file [open $::env(TVE_CASE_EXPECT) w]
puts $file "spares_check: ^spares check: $name is \[0-9.\]+ um off its grid place"
puts $file "floorplan_check: ^spare $name is \[0-9.\]+ um off its grid place"
close $file
puts "case: $name moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns [expr {$y + 2 * $height}]]) um"
