# Global routing settings of the top's hold ECO (flow/scripts/eco_hold.tcl), given to that
# stage alone as FASTROUTE_TCL by the Makefile.
#
# The ECO routes the nets of its new buffers incrementally on the routed database, where
# the detailed wires already fill the grid as they are. With the platform's 25% reserve on
# every layer, the clean rebuild of commit dac5e61 stopped there on GRT-0116 (congestion)
# after 7 hold buffers and 221 resized or moved cells, where the full route had left no
# overflow. The ECO's nets keep 10% in reserve; the detailed router then routes them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
