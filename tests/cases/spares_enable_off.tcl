# A spare flop whose scan enable is taken off the scan enable tree and tied as its D input is.
# Only the spares check reads scan enables, so the expected lines name it alone.
read_db $::env(TVE_ODB)
set block [ord::get_db_block]

set spare NULL
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  utl::error FLW 992 "case: no spare flop"
}

set tie [[$spare findITerm D] getNet]
set enable [$spare findITerm SE]
$enable disconnect
$enable connect $tie
write_db $::env(TVE_CASE_ODB)

set name [$spare getName]
set file [open $::env(TVE_CASE_EXPECT) w]
puts $file "spares_check: ^spares check: $name/SE is not on the scan enable tree"
close $file
puts "case: $name/SE tied with its D input"
