# A spare flop taken off its chain: the stage behind it takes the scan data of the stage
# ahead, and the spare's scan input is left open.
read_db $::env(TVE_ODB)
set block [ord::get_db_block]

set spare NULL
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL" && [llength [$out getBTerms]] == 0} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  utl::error FLW 990 "case: no spare flop inside a chain"
}

set in [[$spare findITerm SI] getNet]
foreach iterm [$out getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $in
  }
}
[$spare findITerm SI] disconnect
write_db $::env(TVE_CASE_ODB)

set name [$spare getName]
set file [open $::env(TVE_CASE_EXPECT) w]
puts $file "spares_check: ^spares check: spare flop $name is not linked into a \[a-z_\]+ chain$"
puts $file "floorplan_check: ^spare flop $name is on no chain$"
close $file
puts "case: $name taken off its chain"
