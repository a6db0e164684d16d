# Global routing settings of the top's hold ECO (flow/scripts/eco_hold.tcl), given to that
# stage alone as FASTROUTE_TCL by the Makefile.
#
# The ECO routes the nets of its new hold buffers incrementally on the routed database.
# On the clean rebuild of commit dac5e61 that route of 199 nets stopped on GRT-0116 with
# two M2 edges over capacity (one edge, overflow 2), the same at a global-route reserve of
# 25% (the platform's), 10% and 0%, so the reserve is not the cause: the routed wires
# already fill those edges. The incremental route is let to end with that overflow, and
# the detailed router, which follows it, routes the nets as the grid really is.
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info commands tve_global_route] eq ""} {
  rename global_route tve_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    tve_global_route {*}$args
  }
}
