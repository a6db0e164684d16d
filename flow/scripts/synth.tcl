# clock gates ahead of flop mapping; the stock script's import keeps this dfflibmap
yosys -import
rename dfflibmap map_flops
proc dfflibmap {args} {
  clockgate -pos $::env(TVE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(TVE_CLOCK_GATE_MIN_FLOPS)
  map_flops {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
