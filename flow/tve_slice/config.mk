export DESIGN_NAME = tve_slice
export DESIGN_NICKNAME = tve_slice
export PLATFORM = asap7

export TVE_MACROS = fakeram7_256x34 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(TVE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TVE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export LAYER_PARASITICS_FILE = $(TVE_ROOT)/flow/scripts/rc.tcl
# the platform ships no layout of the memories
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export VERILOG_FILES = $(shell python3 $(TVE_ROOT)/flow/rtl_files.py $(TVE_RTL) tve_slice)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TVE_ROOT)/flow/scripts/synth.tcl
export SDC_FILE = $(TVE_ROOT)/flow/constraints/tve_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export TVE_CLOCK_GATE = ICGx1_ASAP7_75t_R
export TVE_CLOCK_GATE_MIN_FLOPS = 4

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view for sign-off of the top only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(TVE_ROOT)/flow/scripts/floorplan.tcl
export TVE_UTILIZATION = 54
export TVE_UTILIZATION_MIN = 50
export TVE_UTILIZATION_MAX = 72
export TVE_ASPECT = 2
export TVE_MARGIN = 1.08
export TVE_PORT_BAND = 20
export MAX_ROUTING_LAYER = M5
export MACRO_PLACEMENT_TCL = $(TVE_ROOT)/flow/tve_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TVE_ROOT)/flow/tve_slice/pdn.tcl

# scan: flops swapped after the floorplan, chains stitched after the first placement
export POST_FLOORPLAN_TCL = $(TVE_ROOT)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TVE_ROOT)/flow/scripts/scan_stitch.tcl
export TVE_SCAN_DOMAINS = clk {0 1 2} ring_clk {3}
export TVE_SCAN_BIN = 2.16

# Spare cells, made in the stitch's hook ahead of the chains (flow/spares/spares.tcl): a
# grid cluster holds the gate kinds most used in release 1.1's netlist and two clk flops;
# the station's cluster holds ring_clk flops, and clk flops and gates for u_ring_station and
# u_lane_in. The grid covers the core. A tie cell serves at most ten inputs, and the spares
# of a cluster stand one site apart.
export TVE_SPARE_PITCH = 30
export TVE_SPARE_GATES = INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 \
	AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 \
	OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 \
	BUFx2_ASAP7_75t_R 1
export TVE_SPARE_FLOPS = clk 2
export TVE_SPARE_STATIONS = u_ring_station
export TVE_SPARE_STATION_GATES = INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
	AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 \
	AO21x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export TVE_SPARE_STATION_FLOPS = ring_clk 3 clk 3
export TVE_SPARE_FLOP = SDFHx1_ASAP7_75t_L
export TVE_SPARE_TIE = TIELOx1_ASAP7_75t_R
export TVE_SPARE_TIE_FANOUT = 10
export TVE_SPARE_PADDING = 1
export POST_GLOBAL_PLACE_TCL = $(TVE_ROOT)/flow/spares/spares_post_place.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TVE_ROOT)/flow/tve_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# repair slew to 80% of the library limit, which signoff holds at every corner
# (route-4 left 27 pins at 334 ps at FF)
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export TVE_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(TVE_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# timing ECO on the routed database: setup margin in ps, rounds of threshold swaps
export TVE_ECO_SETUP_MARGIN = 10
export TVE_ECO_ROUNDS = 5
# hold buffers where a hold slack at FF is under this margin, in ps
export TVE_ECO_HOLD_MARGIN = 10

# final report
export PRE_FINAL_REPORT_TCL = $(TVE_ROOT)/flow/scripts/final_rc.tcl
