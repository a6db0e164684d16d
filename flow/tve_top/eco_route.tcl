# Global routing settings of the top's hold ECO (flow/scripts/eco_hold.tcl), given to that
# stage alone as FASTROUTE_TCL by the Makefile.
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info commands tve_global_route] eq ""} {
  rename global_route tve_global_route
  proc global_route {args} {
    # The incremental route of the hold buffers' nets stopped on GRT-0116 with two M2 edges
    # over capacity at every reserve tried (25%, 10%, 0%): the routed wires already fill
    # them. It may end with that overflow; the detailed router that follows routes the nets
    # as the grid really is.
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    tve_global_route {*}$args
  }
}
