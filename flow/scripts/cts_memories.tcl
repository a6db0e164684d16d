# The tree builder puts memories and slices on one macro tree and balances its average
# against the registers. The memories' clock pins leave their nets before the tree is
# built, so that only the slices, with their insertion delay, set the macro tree and the
# register tree is delayed to meet them. post_cts.tcl puts the memories back on the
# register tree's nearest leaf.
set ::tve_memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(TVE_CTS_MEMORIES) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach pin $::env(TVE_CTS_MEMORY_CLOCKS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "cts: [$inst getName]/$pin has no clock net"
    }
    lappend ::tve_memory_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::report "cts: [llength $::tve_memory_clocks] memory clock pins set aside"
