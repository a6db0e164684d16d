# clock gates ahead of flop mapping; the stock script's import keeps this dfflibmap
yosys -import
rename dfflibmap map_flops
proc dfflibmap {args} {
  clockgate -pos $::env(TVE_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(TVE_CLOCK_GATE_MIN_FLOPS)
  map_flops {*}$args
}

# Registers named in TVE_SYNTH_KEEP_REGISTERS keep one copy each: synthesis would merge the
# equal reset pipelines into one, whose fanout then spans the die.
rename synth synth_stock
proc synth {args} {
  if {[info exists ::env(TVE_SYNTH_KEEP_REGISTERS)]} {
    yosys proc
    foreach pattern $::env(TVE_SYNTH_KEEP_REGISTERS) {
      yosys setattr -set keep 1 w:$pattern %ci1 c:* %i
    }
  }
  synth_stock {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
