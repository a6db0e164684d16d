# Memory and slice clock pins leave their clock nets before the tree is built
# (cts_memories_back.tcl hangs them back on).
set ::tve_memory_clocks {}
set ::tve_slice_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::env(TVE_CTS_MEMORIES) $master] >= 0} {
    set pins $::env(TVE_CTS_MEMORY_CLOCKS)
    set list ::tve_memory_clocks
  } elseif {[info exists ::env(TVE_CTS_BLOCKS)] && [lsearch -exact $::env(TVE_CTS_BLOCKS) $master] >= 0} {
    set pins $::env(TVE_CTS_BLOCK_CLOCKS)
    set list ::tve_slice_clocks
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 930 "cts: [$inst getName]/$pin has no clock net"
    }
    lappend $list [list [$inst getName] $pin [$net getName]]
    # Left on the net, the pin goes on the builder's macro tree, an H-tree whose branch
    # buffers the slices push into the channels: the slices were clocked through 300 um of
    # unbuffered wire (484 ps of slew at their pins) and the register tree was delayed
    # 150 ps to meet them.
    $iterm disconnect
  }
}
utl::report "cts: [llength $::tve_memory_clocks] memory and [llength $::tve_slice_clocks] block clock pins set aside"
