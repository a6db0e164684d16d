export DESIGN_NAME = tve_top
export DESIGN_NICKNAME = tve_top
export PLATFORM = asap7

export TVE_MACROS = fakeregfile_128x64 fakeram_256x128
export TVE_SLICE_VIEWS = $(TVE_BUILD)/tve_slice/views
export ADDITIONAL_LEFS = $(foreach macro,$(TVE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TVE_SLICE_VIEWS)/tve_slice.lef
export TVE_MACRO_LIBS = $(foreach macro,$(TVE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(TVE_MACRO_LIBS) $(TVE_SLICE_VIEWS)/tve_slice_slow.lib
export LAYER_PARASITICS_FILE = $(TVE_ROOT)/flow/scripts/rc.tcl
export ADDITIONAL_GDS = $(TVE_SLICE_VIEWS)/../final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis, tve_slice from its slow view
export VERILOG_FILES = $(shell python3 $(TVE_ROOT)/flow/rtl_files.py $(TVE_RTL) tve_top tve_slice)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TVE_ROOT)/flow/scripts/synth.tcl
export SDC_FILE = $(TVE_ROOT)/flow/constraints/tve_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export TVE_CLOCK_GATE = ICGx1_ASAP7_75t_R
export TVE_CLOCK_GATE_MIN_FLOPS = 4
# one reset pipeline a destination, as the RTL has it, so each last stage can sit by its slice
export TVE_SYNTH_KEEP_REGISTERS = *g_pipeline*main_stage* *g_pipeline*ring_stage*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TVE_MACRO_LIBS) $(TVE_SLICE_VIEWS)/tve_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TVE_MACRO_LIBS) $(TVE_SLICE_VIEWS)/tve_slice_fast.lib
# typical view of the top for hand-off only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TVE_MACRO_LIBS) $(TVE_SLICE_VIEWS)/tve_slice_typical.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(TVE_ROOT)/flow/scripts/floorplan.tcl
export TVE_MARGIN = 1.08
export TVE_EDGE = 7.56
export TVE_CHANNEL = 10
export TVE_SPINE = 40
export TVE_REORDER_CHANNEL = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(TVE_ROOT)/flow/tve_top/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TVE_ROOT)/flow/tve_top/pdn.tcl

# scan: each chain runs through the four slices, then the top's own flops to scan_out
export POST_FLOORPLAN_TCL = $(TVE_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TVE_ROOT)/flow/scripts/scan_stitch.tcl
export TVE_SCAN_DOMAINS = clk {0 1 2} ring_clk {3}
export TVE_SCAN_BIN = 2.16

# Spare cells, made in the stitch's hook ahead of the chains (flow/spares/spares.tcl): one row
# of grid clusters along the spine, from the west edge to the reorder banks, and a cluster
# with ring_clk flops at each ring station. AND2 takes the place that OR2 has in the slice's
# set. A tie cell serves at most ten inputs, and the spares of a cluster stand one site apart.
export TVE_SPARE_REGION = 1.08 8.64 407.376 49.68
export TVE_SPARE_PITCH = 30
export TVE_SPARE_GATES = INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 \
	AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 2 \
	AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export TVE_SPARE_FLOPS = clk 2
export TVE_SPARE_STATIONS = u_west_station u_east_station
export TVE_SPARE_STATION_GATES = INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 \
	AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export TVE_SPARE_STATION_FLOPS = ring_clk 3
export TVE_SPARE_FLOP = SDFHx1_ASAP7_75t_L
export TVE_SPARE_TIE = TIELOx1_ASAP7_75t_R
export TVE_SPARE_TIE_FANOUT = 10
export TVE_SPARE_PADDING = 1
export POST_GLOBAL_PLACE_TCL = $(TVE_ROOT)/flow/spares/spares_post_place.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TVE_ROOT)/flow/tve_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.60
# repair slew to 80% of the library limit, which signoff holds at every corner
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export PRE_DETAIL_PLACE_TCL = $(TVE_ROOT)/flow/tve_top/reset_place.tcl
export TVE_RESET_LAST_STAGE = 3

# clock tree
export PRE_CTS_TCL = $(TVE_ROOT)/flow/scripts/cts_memories.tcl
export TVE_CTS_MEMORIES = fakeregfile_128x64 fakeram_256x128
export TVE_CTS_MEMORY_CLOCKS = clk wclk rclk
export TVE_CTS_BLOCKS = tve_slice
export TVE_CTS_BLOCK_CLOCKS = clk
export TVE_CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
# leaves of at most 20 sinks within 40 um: automatic clustering put 53 ring_clk pins on
# one net at the west station, whose slew broke the clock pin limit
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# clk arrival at the leaves and at the slices' registers evened out after the tree
export TVE_BALANCE_CLOCK = clk
export TVE_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export TVE_BALANCE_STEP = 28
export TVE_BALANCE_ROUNDS = 4
export TVE_BALANCE_SLICE_LIB = $(TVE_SLICE_VIEWS)/tve_slice_slow.lib
# leaves split to at most 20 registers within 40 um ahead of the balance: the builder left
# eight clk leaves wider than its 40 um cluster diameter, one 98 um
export TVE_LEAF_SINKS = 20
export TVE_LEAF_SPAN = 40
# clock nets over 60 um buffered ahead of the balance (43 buffers in 28 nets when tried on
# the tree of commit f43f805)
export TVE_CLOCK_WIRE = 60
# ring_clk leaves of at most 8 registers within 20 um, and the ring tree's registers within
# 40 ps of the clk registers' mean
export TVE_RING_ROOT_NET = root_ring_clk
export TVE_RING_LEAF_SINKS = 8
export TVE_RING_LEAF_SPAN = 20
export TVE_RING_EARLY = 40
export SKIP_CTS_REPAIR_TIMING = 1
# the flow steps after placement read the functional SDC with more hold margin at the ring inputs
export TVE_SDC_FILE = $(TVE_ROOT)/flow/tve_top/flow.sdc
export POST_CTS_TCL = $(TVE_ROOT)/flow/scripts/post_cts.tcl
# 30 ps found 5,670 hold endpoints and ran out of buffers (RSZ-0060); the hold ECO on the
# routed database takes what routing loses
export HOLD_SLACK_MARGIN = 15

# timing ECO on the routed database: setup margin in ps, rounds of threshold swaps
export TVE_ECO_SETUP_MARGIN = 10
export TVE_ECO_ROUNDS = 5
# hold buffers where a hold slack at FF is under this margin, in ps
export TVE_ECO_HOLD_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(TVE_ROOT)/flow/scripts/final_rc.tcl

# supply bumps
export TVE_BUMP_PITCH = 50
export TVE_BUMP_SIZE = 16
