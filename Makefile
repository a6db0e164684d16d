FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build
RTL ?= rtl

PYTHON := python3
STAMP := $(PYTHON) flow/stamp.py
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# the platform overwrites DONT_USE_CELLS in its config, so it is set here
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS stages named together must run one after another, also under make -j
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD))/$(1) \
	TVE_ROOT=$(CURDIR) \
	TVE_RTL=$(abspath $(RTL)) \
	TVE_BUILD=$(abspath $(BUILD)) \
	TVE_FLOW=1 \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# a level's final database, netlist, GDS and scan chains, where signoff and the top read them;
# a file is copied only when it changed, since every target on the routed level comes through
# here and a checker may be reading the copy
define final
for file in 6_final.odb:final.odb 6_final.v:final.v 6_final.gds:final.gds 6_final.spef:final.spef \
	scan_chains.txt:scan_chains.txt spares.txt:spares.txt; do \
	from=$(call results,$(1))/$${file%%:*}; to=$(BUILD)/$(1)/$${file##*:}; \
	cmp -s $$from $$to || cp $$from $$to || exit 1; \
done
endef

# the spares and the scan chains of a level, made at placement and kept from there on
define placed_lists
for file in scan_chains.txt spares.txt; do \
	cmp -s $(call results,$(1))/$$file $(BUILD)/$(1)/$$file || cp $(call results,$(1))/$$file $(BUILD)/$(1)/$$file || exit 1; \
done
endef

SYNTH_SCRIPTS := flow/scripts/synth.tcl flow/rtl_files.py
FLOW_SCRIPTS := $(filter-out %/image.tcl %/report.tcl %/views.tcl,$(wildcard flow/scripts/*.tcl)) flow/floorplan.py \
	flow/spares/spares.tcl flow/spares/spares_post_place.tcl flow/spares/spares_util.tcl
# scripts that only the top's settings call
TOP_SCRIPTS := flow/scripts/clock_arrival.tcl flow/scripts/clock_balance.tcl flow/scripts/cts_memories.tcl \
	flow/scripts/ring_tree.tcl flow/scripts/leaf_split.tcl \
	flow/scripts/cts_memories_back.tcl
# the stages on the routed database, which no earlier stage of the slice reads
SLICE_ECO_FILES := flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_hold.tcl \
	flow/scripts/eco_util.tcl flow/eco_hold_retry.sh
SLICE_SCRIPTS := $(filter-out $(TOP_SCRIPTS) $(SLICE_ECO_FILES),$(FLOW_SCRIPTS))

SLICE_RTL = $(shell $(PYTHON) flow/rtl_files.py $(RTL) tve_slice)
SLICE_SYNTH_INPUTS = $(SLICE_RTL) flow/tve_slice/config.mk flow/constraints/tve_slice.func.sdc $(SYNTH_SCRIPTS)
SLICE_PLACE_INPUTS = $(BUILD)/tve_slice/synth.stamp $(wildcard flow/tve_slice/*) $(SLICE_SCRIPTS) \
	flow/constraints/tve_slice.func.sdc
# the top reads the slice's views from the routed slice, or with SLICE_VIEWS=placed from the
# placed one (CI, and an early start of the top)
SLICE_VIEWS ?= final
slice_view_stage = $(if $(filter placed,$(SLICE_VIEWS)),place,route)
SLICE_VIEW_INPUTS = $(BUILD)/tve_slice/$(if $(filter placed,$(SLICE_VIEWS)),place,finish).stamp flow/constraints/tve_slice.func.sdc flow/scripts/views.tcl

TOP_RTL = $(shell $(PYTHON) flow/rtl_files.py $(RTL) tve_top tve_slice)
TOP_SYNTH_INPUTS = $(BUILD)/tve_slice/views.stamp $(TOP_RTL) flow/tve_top/config.mk flow/constraints/tve_top.func.sdc $(SYNTH_SCRIPTS)
# the top's stages on the routed database, which no earlier stage reads: a change to one of
# them redoes only the route's finish
TOP_ECO_FILES := flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/eco_hold.tcl flow/eco_hold_retry.sh \
	flow/tve_top/eco_route.tcl flow/tve_top/eco_late.tcl flow/tve_top/eco_flat.tcl
TOP_PLACE_INPUTS = $(BUILD)/tve_top/synth.stamp \
	$(filter-out $(TOP_ECO_FILES),$(wildcard flow/tve_top/*) $(FLOW_SCRIPTS)) flow/constraints/tve_top.func.sdc

.DEFAULT_GOAL := help
.PHONY: help slice-synth slice-place slice-views slice-route top-synth top-place top-route \
	slice-image top-image bumps clean-slice clean-top

help:
	@echo "flow targets (asap7, $(NUM_CORES) threads, outputs under $(BUILD)/):"
	@echo "  slice-synth   tve_slice synthesis              $(BUILD)/tve_slice/synth.v"
	@echo "  slice-place   floorplan, macros, pins, grid and placement of tve_slice"
	@echo "                                                 $(BUILD)/tve_slice/placed.odb"
	@echo "  slice-views   LEF and Liberty (slow, fast) of tve_slice for the top"
	@echo "  slice-image   macro placement picture          $(BUILD)/tve_slice/placed.png"
	@echo "  top-synth     tve_top synthesis, tve_slice as a macro from its views"
	@echo "  top-place     floorplan, macros, pins, grid and placement of tve_top"
	@echo "  top-image     macro placement picture          $(BUILD)/tve_top/placed.png"
	@echo "  bumps         supply bump sources of tve_top   signoff/tve_top.bumps.toml"
	@echo "  spares-check-LEVEL   spare cells and scan chains of the placed level (SPARES_STAGE=final: routed)"
	@echo "  spares-check-cases   the spares checks on the faults of tests/cases/spares_*.tcl, each must fail"
	@echo "  scan-shift-placed    scan shift through both placed levels"
	@echo "  slice-route, top-route   clock tree, routing, timing ECO, final report and GDS"
	@echo "  signoff, handoff         sign-off of both levels and the views for integration"
	@echo "  clean-slice, clean-top   remove a level's build"
	@echo "  area-top      cells of the top by instance and kind  doc/area_top.rst.part"
	@echo "a stage runs again when the content of its inputs changes (stamps in $(BUILD)/LEVEL/)"

# tve_slice

slice-synth:
	@$(STAMP) $(BUILD)/tve_slice/synth.stamp --inputs $(SLICE_SYNTH_INPUTS) -- \
		$(call orfs,tve_slice) do-yosys-canonicalize do-yosys do-1_synth
	@cp $(call results,tve_slice)/1_2_yosys.v $(BUILD)/tve_slice/synth.v

slice-place: slice-synth
	@$(STAMP) $(BUILD)/tve_slice/place.stamp --inputs $(SLICE_PLACE_INPUTS) -- \
		$(call orfs,tve_slice) do-floorplan do-place
	@cp $(call results,tve_slice)/3_place.odb $(BUILD)/tve_slice/placed.odb
	@cp $(call results,tve_slice)/3_place.sdc $(BUILD)/tve_slice/placed.sdc
	@$(call placed_lists,tve_slice)
	@$(STAMP) $(BUILD)/tve_slice/report.stamp --inputs $(BUILD)/tve_slice/place.stamp flow/scripts/report.tcl -- \
		$(call orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report.tcl RUN_LOG_NAME_STEM=3_report \
		TVE_ODB=$(abspath $(BUILD))/tve_slice/placed.odb TVE_REPORT=$(abspath $(BUILD))/tve_slice/placed.rpt

slice-views: slice-$(slice_view_stage)
	@$(STAMP) $(BUILD)/tve_slice/views.stamp --inputs $(SLICE_VIEW_INPUTS) -- \
		$(MAKE) --no-print-directory slice-views-slow slice-views-typical slice-views-fast

# one session a corner, or the fast view gets the slow clock-to-output
slice-views-%:
	@$(call orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
		TVE_VIEW_CORNER=$* TVE_ABSTRACT=1 TVE_ODB=$(abspath $(BUILD))/tve_slice/$(SLICE_VIEWS).odb \
		TVE_SPEF=$(if $(filter placed,$(SLICE_VIEWS)),,$(abspath $(BUILD))/tve_slice/final.spef) \
		TVE_VIEWS=$(abspath $(BUILD))/tve_slice/views

slice-image:
	@$(call orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=image \
		TVE_ODB=$(abspath $(BUILD))/tve_slice/placed.odb TVE_IMAGE=$(abspath $(BUILD))/tve_slice/placed.png

SLICE_ROUTE_INPUTS = $(BUILD)/tve_slice/place.stamp $(SLICE_SCRIPTS) $(wildcard flow/tve_slice/*) \
	flow/constraints/tve_slice.func.sdc

SLICE_FINISH_INPUTS = $(BUILD)/tve_slice/route.stamp $(SLICE_ECO_FILES) flow/tve_slice/config.mk \
	flow/constraints/tve_slice.func.sdc

# clock tree, global route, detailed route
slice-routed: slice-place
	@$(STAMP) $(BUILD)/tve_slice/route.stamp --inputs $(SLICE_ROUTE_INPUTS) -- \
		$(call orfs,tve_slice) do-cts do-grt do-route

# timing ECOs on the routed database, final report, GDS
slice-route: slice-routed
	@$(STAMP) $(BUILD)/tve_slice/finish.stamp --inputs $(SLICE_FINISH_INPUTS) -- \
		$(MAKE) --no-print-directory route-finish-tve_slice
	@$(call final,tve_slice)

clean-slice:
	rm -rf $(BUILD)/tve_slice

# the top's hold ECO ends its incremental global route with the overflow that it finds
ECO_HOLD_ARGS_tve_top = FASTROUTE_TCL=$(CURDIR)/flow/tve_top/eco_route.tcl

# from the routed database on: can restart here after a change to the ECO or the final steps
route-finish-%:
	cp $(call results,$*)/5_3_fillcell.odb $(call results,$*)/5_route.odb
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	flow/eco_hold_retry.sh $(BUILD)/$*/logs/asap7/$*/base/5_6_eco_hold.log \
		$(call results,$*)/5_6_eco_hold_pins.txt -- \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold \
		$(ECO_HOLD_ARGS_$*)
	cp $(call results,$*)/5_route_hold.odb $(call results,$*)/5_route.odb
	$(ECO_LATE_$*)
	$(call orfs,$*) do-finish do-gds

# the top's threshold swaps after its hold ECO, on the wires that the hold buffers really got
define ECO_LATE_tve_top
$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/tve_top/eco_late.tcl RUN_LOG_NAME_STEM=5_7_eco_late
	$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_8_eco_apply
	cp $(call results,tve_top)/5_route_eco.odb $(call results,tve_top)/5_route.odb
endef

# tve_top

top-synth: slice-views
	@$(STAMP) $(BUILD)/tve_top/synth.stamp --inputs $(TOP_SYNTH_INPUTS) -- \
		$(call orfs,tve_top) do-yosys-canonicalize do-yosys
	@cp $(call results,tve_top)/1_2_yosys.v $(BUILD)/tve_top/synth.v

top-place: top-synth
	@$(STAMP) $(BUILD)/tve_top/place.stamp --inputs $(TOP_PLACE_INPUTS) -- \
		$(call orfs,tve_top) do-1_synth do-floorplan do-place
	@cp $(call results,tve_top)/3_place.odb $(BUILD)/tve_top/placed.odb
	@cp $(call results,tve_top)/3_place.sdc $(BUILD)/tve_top/placed.sdc
	@$(call placed_lists,tve_top)
	@$(STAMP) $(BUILD)/tve_top/report.stamp --inputs $(BUILD)/tve_top/place.stamp flow/scripts/report.tcl -- \
		$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report.tcl RUN_LOG_NAME_STEM=3_report \
		TVE_ODB=$(abspath $(BUILD))/tve_top/placed.odb TVE_REPORT=$(abspath $(BUILD))/tve_top/placed.rpt

top-image:
	@$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=image \
		TVE_ODB=$(abspath $(BUILD))/tve_top/placed.odb TVE_IMAGE=$(abspath $(BUILD))/tve_top/placed.png

bumps:
	@$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/tve_top/bumps.py RUN_LOG_NAME_STEM=bumps \
		TVE_ODB=$(abspath $(BUILD))/tve_top/placed.odb TVE_BUMPS=$(CURDIR)/signoff/tve_top.bumps.toml

TOP_ROUTE_INPUTS = $(BUILD)/tve_top/place.stamp \
	$(filter-out $(TOP_ECO_FILES),$(FLOW_SCRIPTS) $(wildcard flow/tve_top/*)) flow/constraints/tve_top.func.sdc
TOP_FINISH_INPUTS = $(BUILD)/tve_top/route.stamp $(TOP_ECO_FILES) flow/tve_top/config.mk \
	flow/constraints/tve_top.func.sdc

# clock tree, global route, detailed route
top-routed: top-place
	@$(STAMP) $(BUILD)/tve_top/route.stamp --inputs $(TOP_ROUTE_INPUTS) -- \
		$(call orfs,tve_top) do-cts do-grt do-route

# timing ECOs on the routed database, final report, GDS with the slices merged
top-route: top-routed
	@$(STAMP) $(BUILD)/tve_top/finish.stamp --inputs $(TOP_FINISH_INPUTS) -- \
		$(MAKE) --no-print-directory route-finish-tve_top
	@$(call final,tve_top)

clean-top:
	rm -rf $(BUILD)/tve_top

# cells of the top's own logic by instance and kind, against the RTL at AREA_BASE
.PHONY: area-top area-synth
AREA_BASE ?= b1e3b4a

area-top: slice-views
	$(PYTHON) tools/area_top.py --base $(AREA_BASE) --build $(BUILD)/area_top --threads $(NUM_CORES) \
		> doc/area_top.rst.part

# one synthesis of the top for tools/area_top.py, flat or keeping every module
area-synth:
	$(call orfs,tve_top) TVE_RTL=$(abspath $(AREA_RTL)) WORK_HOME=$(abspath $(AREA_WORK)) \
		SYNTH_HIERARCHICAL=$(AREA_HIERARCHY) SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys

# test targets (test, model, ci-*) follow

.PHONY: test model model-test lane-in-broken ci ci-function ci-flow ci-early reset-x latency slvt bench-checks \
	rec-out-formal ingress-equiv meeting-count rate-account

# README test command, as CI runs it
test: ci

model-test:
	python3 -m pytest -q model/test_model.py

model:
	model/murphi/run_models.sh

ci-function: model-test
	tools/lane_in_test.sh
	$(MAKE) lane-in-broken
	signoff run signoff/tve_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_tve_top
	signoff run signoff/tve_slice.toml --only lock,design,bench,coverage -j 6 --out $(BUILD)/signoff/ci_tve_slice
	tools/reset_x_check.sh
	tools/latency.sh
	tools/bench_checks.sh
	tools/rec_out_formal.sh
	tools/ingress_equiv.sh
	python3 tools/meeting_count.py

ci-flow: slice-place
	python3 tools/floorplan_check.py
	$(MAKE) ready-paths
	$(MAKE) --no-print-directory spares-check-tve_slice

ci-early: slice-place
	$(MAKE) top-synth SLICE_VIEWS=placed
	signoff run signoff/tve_slice.toml --early $(BUILD)/tve_slice/placed.odb --out $(BUILD)/signoff/ci_early_tve_slice
	signoff run signoff/tve_top.toml --early $(BUILD)/tve_top/synth.v --out $(BUILD)/signoff/ci_early_tve_top

# the function checks beside the slice flow, 6 and 8 threads
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-early

reset-x:
	tools/reset_x_check.sh

# every broken copy of tests/cases/lane_in_broken.sh must fail one of the lane input's tests
lane-in-broken:
	rm -rf $(BUILD)/lane_in_broken
	tests/cases/lane_in_broken.sh rtl/tve_lane_in.sv $(BUILD)/lane_in_broken
	for copy in $(BUILD)/lane_in_broken/*.sv; do \
		if tools/lane_in_test.sh $$copy > $$copy.log 2>&1; then \
			echo "LANE IN BROKEN FAIL: $$copy passes every test"; exit 1; \
		fi; \
		echo "caught $$(basename $$copy .sv): $$(grep -c ': FAIL' $$copy.log) tests fail"; \
	done; \
	[ -n "$$(ls $(BUILD)/lane_in_broken/*.sv)" ] || { echo "LANE IN BROKEN FAIL: no copies"; exit 1; }
	@echo "LANE IN BROKEN PASS"

bench-checks:
	tools/bench_checks.sh

rec-out-formal:
	tools/rec_out_formal.sh

ingress-equiv:
	tools/ingress_equiv.sh

meeting-count:
	python3 tools/meeting_count.py

# where a slice waits on the sparse workloads
rate-account:
	tools/rate_account.sh surface

# README pictures, reduced from the final routing images
.PHONY: images drop-maps
images:
	mkdir -p doc/images
	convert $(BUILD)/tve_top/reports/asap7/tve_top/base/final_routing.webp.png -resize 720x -colors 64 doc/images/tve_top_routed.png
	convert $(BUILD)/tve_slice/reports/asap7/tve_slice/base/final_routing.webp.png -resize 240x -colors 64 doc/images/tve_slice_routed.png

# drop maps from the sign-off runs of each level, red where a pin is over the limit
drop-maps:
	mkdir -p doc/images
	for rail in VDD VSS; do \
		python3 tools/drop_map.py $(BUILD)/signoff/tve_slice/ir/$$rail.voltage.csv --limit 0.5 --bin 0.5 \
			--out doc/images/tve_slice_drop_$$rail.png && \
		python3 tools/drop_map.py $(BUILD)/signoff/tve_top/ir/$$rail.voltage.csv --limit 2.5 \
			--out doc/images/tve_top_drop_$$rail.png || exit 1; \
	done

latency:
	tools/latency.sh

# the delivered netlists, since the resizer and both ECOs can choose SLVT cells
slvt: top-route slice-route
	python3 tools/slvt_share.py $(BUILD)/tve_slice/final.v $(BUILD)/tve_top/final.v

# sign-off of both levels from a clean build, then the project's own checks
.PHONY: cell-count ready-paths signoff signoff-slice signoff-top scan-shift flat-timing latency-netlist clock-arrival floorplan-check handoff

signoff-slice: slice-route
	signoff run signoff/tve_slice.toml -j 7 --out $(BUILD)/signoff/tve_slice

signoff-top: top-route
	signoff run signoff/tve_top.toml -j 8 --out $(BUILD)/signoff/tve_top

# input ports that reach the slice's pt_ready through logic, on the placed slice: none
ready-paths: slice-place
	$(call orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/tools/ready_paths.tcl RUN_LOG_NAME_STEM=ready_paths \
		TVE_ODB=$(abspath $(BUILD))/tve_slice/placed.odb TVE_SDC_FILE=$(CURDIR)/flow/constraints/tve_slice.func.sdc

# standard cells of both routed levels, fill, tap cells and spares left out (tools/cell_count.tcl)
cell-count: top-route
	for level in tve_slice tve_top; do \
		$(call orfs,$$level) run RUN_SCRIPT=$(CURDIR)/tools/cell_count.tcl RUN_LOG_NAME_STEM=cell_count \
			TVE_ODB=$(abspath $(BUILD))/$$level/final.odb TVE_SPARES=$(abspath $(BUILD))/$$level/spares.txt \
			| grep '^cell count' || exit 1; \
	done

# the slice's macros, pins, scan chains and spares on its final database
floorplan-check: slice-route
	python3 tools/floorplan_check.py --odb $(BUILD)/tve_slice/final.odb

# the spare cells and scan chains of a level's placed database, with SPARES_STAGE=final of
# its final one, or of SPARES_ODB (flow/spares/spares_check.tcl)
SPARES_STAGE ?= placed
spares_odb = $(or $(SPARES_ODB),$(abspath $(BUILD))/$(1)/$(SPARES_STAGE).odb)
.PHONY: spares-check spares-check-cases scan-shift-placed
spares-check-%:
	@mkdir -p $(BUILD)/$*
	@$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares_check.tcl RUN_LOG_NAME_STEM=spares_check \
		TVE_ODB=$(call spares_odb,$*) TVE_SPARES=$(abspath $(BUILD))/$*/spares.txt \
		TVE_CHAINS=$(abspath $(BUILD))/$*/scan_chains.txt > $(BUILD)/$*/spares_check.log 2>&1; \
	status=$$?; grep '^spares check' $(BUILD)/$*/spares_check.log || tail -20 $(BUILD)/$*/spares_check.log; exit $$status

spares-check: top-route slice-route
	$(MAKE) --no-print-directory spares-check-tve_slice spares-check-tve_top SPARES_STAGE=final

# a fault of tests/cases/spares_*.tcl on a copy of the placed slice, with the lines that the
# checks must print
spares-case-%:
	@mkdir -p $(BUILD)/spares_cases
	@$(call orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/tests/cases/$*.tcl RUN_LOG_NAME_STEM=case_$* \
		TVE_ODB=$(abspath $(BUILD))/tve_slice/placed.odb TVE_CASE_ODB=$(abspath $(BUILD))/spares_cases/$*.odb \
		TVE_CASE_EXPECT=$(abspath $(BUILD))/spares_cases/$*.expect > $(BUILD)/spares_cases/$*.log 2>&1

# both spares checks on each fault, which passes only where each check fails with its line
spares-check-cases: slice-place
	flow/spares/check_cases.sh $(BUILD) $(basename $(notdir $(wildcard tests/cases/spares_*.tcl)))

# scan shift through both placed levels, on netlists written from their placed databases
scan-shift-placed: top-place
	for level in tve_slice tve_top; do \
		rm -f $(BUILD)/$$level/results/asap7/$$level/base/3_place.odb.v; \
		$(call orfs,$$level) 3_place.odb.v > /dev/null || exit 1; \
	done
	SCAN_OUT=$(BUILD)/scan_shift/placed/tve_slice SCAN_NETLIST=$(call results,tve_slice)/3_place.odb.v \
		SCAN_CHAINS=$(BUILD)/tve_slice/scan_chains.txt tools/scan_shift.sh tve_slice
	SCAN_OUT=$(BUILD)/scan_shift/placed/tve_top SCAN_NETLIST=$(call results,tve_top)/3_place.odb.v \
		SCAN_CHAINS=$(BUILD)/tve_top/scan_chains.txt SCAN_SLICE_NETLIST=$(call results,tve_slice)/3_place.odb.v \
		SCAN_SLICE_CHAINS=$(BUILD)/tve_slice/scan_chains.txt tools/scan_shift.sh tve_top

scan-shift: top-route
	tools/scan_shift.sh tve_slice
	tools/scan_shift.sh tve_top

flat-timing: top-route
	tools/flat_timing.sh

# latencies on both final netlists
latency-netlist: top-route
	tools/latency_netlist.sh

# clock arrival at the top's registers, its memories and the slices' registers
clock-arrival: top-route
	$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_arrival.tcl RUN_LOG_NAME_STEM=clock_arrival \
		TVE_ODB=$(abspath $(BUILD))/tve_top/final.odb TVE_SPEF=$(abspath $(BUILD))/tve_top/final.spef \
		TVE_SLICE_LIB=$(abspath $(BUILD))/tve_slice/views/tve_slice_slow.lib \
		TVE_REPORT=$(abspath $(BUILD))/tve_top/clock_arrival.rpt
	cat $(BUILD)/tve_top/clock_arrival.rpt

# Sign-off of both levels from the tree: every check runs, and the target fails if any failed;
# the slice's sign-off runs beside the top's flow (7 and 8 threads).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-slice top-route || { echo "signoff: signoff-slice or top-route failed"; status=1; }; \
	for target in signoff-top floorplan-check spares-check scan-shift flat-timing latency-netlist clock-arrival reset-x latency slvt; do \
		$(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# views for chip integration: GDS, LEF, Liberty by corner, netlists, SPEF and SDC of both levels
HANDOFF = $(BUILD)/handoff

handoff: top-route slice-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tve_top $(HANDOFF)/tve_slice
	# one set of extraction rules serves every corner, so each level has one SPEF
	for level in tve_top tve_slice; do \
		cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
		cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
		cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef || exit 1; \
	done
	cp flow/constraints/tve_top.func.sdc flow/constraints/tve_top.shift.sdc $(HANDOFF)/tve_top/
	cp $(BUILD)/tve_slice/views/tve_slice.lef $(BUILD)/tve_slice/views/tve_slice_*.lib $(HANDOFF)/tve_slice/
	cp flow/constraints/tve_slice.func.sdc flow/constraints/tve_slice.shift.sdc $(HANDOFF)/tve_slice/
	$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=handoff \
		TVE_ODB=$(abspath $(BUILD))/tve_top/final.odb TVE_LEF=$(abspath $(HANDOFF))/tve_top/tve_top.lef
	for corner in slow typical fast; do \
		$(call orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
			TVE_VIEW_CORNER=$$corner TVE_ABSTRACT=0 TVE_ODB=$(abspath $(BUILD))/tve_top/final.odb \
			TVE_SDC_FILE=$(CURDIR)/flow/constraints/tve_top.func.sdc \
			TVE_SPEF=$(abspath $(BUILD))/tve_top/final.spef TVE_VIEWS=$(abspath $(HANDOFF))/tve_top || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS
