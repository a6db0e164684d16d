ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests model tools designs signoff flow doc
ECO_SRC_INPUTS = $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-src eco-synth eco-top-synth

# The patched copy of the sources, with its cases written by its own tools/make_cases.py from
# its own model, and its design files with their paths from the root for the ECO
# configurations. The cases are made here, because a new copy holds none.
eco-src:
	@$(STAMP) $(ECO)/src.stamp --inputs $(ECO_SRC_INPUTS) flow/patch/design_json.py -- \
		sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPIED) $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
		cd $(ECO_SRC) && $(PYTHON) tools/make_cases.py'
	@for level in tve_slice tve_top; do \
		$(PYTHON) flow/patch/design_json.py $(ECO_SRC)/designs/$$level.json $(ECO)/designs/$$level.json || exit 1; \
	done

# the patched slice synthesized as release 1.1's was, for the ECO's cones and for equiv
eco-synth: eco-src
	@$(STAMP) $(ECO)/synth.stamp --inputs eco/rtl.patch $(SLICE_RTL) $(SYNTH_SCRIPTS) flow/tve_slice/config.mk -- \
		$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tve_slice/config.mk \
		WORK_HOME=$(abspath $(ECO))/synth TVE_ROOT=$(CURDIR) TVE_RTL=$(abspath $(ECO_SRC))/rtl \
		TVE_BUILD=$(abspath $(BUILD)) TVE_FLOW=1 NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
		do-yosys-canonicalize do-yosys
	@cp $(ECO)/synth/results/asap7/tve_slice/base/1_2_yosys.v $(ECO)/synth.v

# the top from the patched sources and the patched slice's views, for equiv at the top
eco-top-synth: eco-src eco-slice-views
	@$(STAMP) $(ECO)/top_synth.stamp --inputs eco/rtl.patch $(TOP_RTL) $(ECO)/tve_slice/views.stamp $(SYNTH_SCRIPTS) \
		flow/tve_top/config.mk -- \
		$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/tve_top/config.mk \
		WORK_HOME=$(abspath $(ECO))/top_synth TVE_ROOT=$(CURDIR) TVE_RTL=$(abspath $(ECO_SRC))/rtl \
		TVE_BUILD=$(abspath $(BUILD)) TVE_SLICE_VIEWS=$(abspath $(ECO))/tve_slice/views TVE_FLOW=1 \
		NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-yosys-canonicalize do-yosys
	@cp $(ECO)/top_synth/results/asap7/tve_top/base/1_2_yosys.v $(ECO)/top_synth.v

# the patch on the base slice's spares and the top with the new slice views, each as the flow
# variant eco in a work folder of its own
BASE ?= $(BUILD)/base
eco_orfs = $(call orfs,$(1)) WORK_HOME=$(abspath $(ECO))/$(1) FLOW_VARIANT=eco $(ECO_ORFS_$(1))
eco_results = $(ECO)/$(1)/results/asap7/$(1)/eco
ECO_ORFS_tve_top = TVE_SLICE_VIEWS=$(abspath $(ECO))/tve_slice/views

define eco_final
for file in 6_final.odb:final.odb 6_final.v:final.v 6_final.gds:final.gds 6_final.spef:final.spef; do \
	from=$(call eco_results,$(1))/$${file%%:*}; to=$(ECO)/$(1)/$${file##*:}; \
	cmp -s $$from $$to || cp $$from $$to || exit 1; \
done
cmp -s $(BASE)/$(1)/scan_chains.txt $(ECO)/$(1)/scan_chains.txt || cp $(BASE)/$(1)/scan_chains.txt $(ECO)/$(1)/scan_chains.txt
endef

.PHONY: eco-slice eco-slice-views eco-top eco-top-unchanged eco-top-start

eco-slice: base-slice eco-synth
	@$(STAMP) $(ECO)/tve_slice/patch.stamp --inputs $(BASE)/tve_slice/spares.stamp $(ECO)/synth.stamp \
		flow/patch/slice_patch.tcl flow/scripts/scan_util.tcl flow/spares/slacks.tcl flow/eco_hold_retry.sh -- \
		$(MAKE) --no-print-directory eco-finish-tve_slice
	@$(call eco_final,tve_slice)

eco-finish-tve_slice:
	mkdir -p $(call eco_results,tve_slice)
	cp $(BASE)/tve_slice/final.odb $(call eco_results,tve_slice)/6_0_base.odb
	cp $(call spares_results,tve_slice)/6_final.sdc $(call eco_results,tve_slice)/6_0_base.sdc
	flow/eco_hold_retry.sh $(ECO)/tve_slice/logs/asap7/tve_slice/eco/6_0_patch.log \
		$(call eco_results,tve_slice)/6_0_patch_pins.txt -- \
		$(call eco_orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/patch/slice_patch.tcl RUN_LOG_NAME_STEM=6_0_patch \
		TVE_PATCH_SPARES=$(abspath $(BASE))/tve_slice/spares.txt \
		TVE_PATCH_RETRY=$(abspath $(call eco_results,tve_slice))/6_0_patch_pins.txt
	$(call eco_orfs,tve_slice) do-6_report do-gds POST_FINAL_REPORT_TCL=$(CURDIR)/flow/spares/slacks.tcl

eco-slice-views: eco-slice
	@$(STAMP) $(ECO)/tve_slice/views.stamp --inputs $(ECO)/tve_slice/patch.stamp flow/constraints/tve_slice.func.sdc \
		flow/scripts/views.tcl -- \
		$(MAKE) --no-print-directory eco-slice-views-slow eco-slice-views-typical eco-slice-views-fast

# one session a corner, as for slice-views-%
eco-slice-views-%:
	@$(call eco_orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
		TVE_VIEW_CORNER=$* TVE_ABSTRACT=1 TVE_ODB=$(abspath $(ECO))/tve_slice/final.odb \
		TVE_SPEF=$(abspath $(ECO))/tve_slice/final.spef TVE_VIEWS=$(abspath $(ECO))/tve_slice/views

# The top keeps the base's netlist, placement and wiring: the slice's pins did not move, so
# only its final report and GDS are made again with the patched slice's views.
eco-top: base-top eco-slice-views
	@$(STAMP) $(ECO)/tve_top/patch.stamp --inputs $(BASE)/tve_top/spares.stamp $(ECO)/tve_slice/views.stamp \
		flow/spares/slacks.tcl -- \
		$(MAKE) --no-print-directory eco-finish-tve_top
	@$(call eco_final,tve_top)

# the top's database and netlist are the base's, byte for byte
eco-top-unchanged: eco-top
	cmp $(BASE)/tve_top/final.odb $(ECO)/tve_top/final.odb
	cmp $(BASE)/tve_top/final.v $(ECO)/tve_top/final.v

# [frozen]'s start at the top: the base as DEF (flow/patch/write_def.tcl)
eco-top-start: base-top
	@$(STAMP) $(ECO)/tve_top/start.stamp --inputs $(BASE)/tve_top/spares.stamp flow/patch/write_def.tcl -- \
		$(call eco_orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/patch/write_def.tcl RUN_LOG_NAME_STEM=base_def \
		TVE_ODB=$(abspath $(BASE))/tve_top/final.odb TVE_DEF=$(abspath $(ECO))/tve_top/base.def

eco-finish-tve_top:
	mkdir -p $(call eco_results,tve_top)
	cp $(BASE)/tve_top/final.odb $(call eco_results,tve_top)/6_1_fill.odb
	cp $(call spares_results,tve_top)/6_final.sdc $(call eco_results,tve_top)/6_1_fill.sdc
	$(call eco_orfs,tve_top) do-6_report do-gds POST_FINAL_REPORT_TCL=$(CURDIR)/flow/spares/slacks.tcl

# sign-off of release 1.2: the ECO configurations, then the project's own checks on the
# patched levels
.PHONY: signoff-eco-slice signoff-eco-top eco-scan-shift eco-flat-timing eco-latency-netlist \
	eco-clock-arrival eco-floorplan-check signoff-base-slice signoff-base-top

signoff-eco-slice: eco-slice eco-synth eco-cases
	signoff run signoff/tve_slice_eco.toml -j 7 --out $(BUILD)/signoff/eco_tve_slice

signoff-eco-top: eco-top eco-top-synth eco-cases eco-top-start
	signoff run signoff/tve_top_eco.toml -j 8 --out $(BUILD)/signoff/eco_tve_top

# the 1.2 base with the 1.1 RTL, run once before the patch
signoff-base-slice: base-slice
	signoff run signoff/tve_slice_base.toml -j 7 --out $(BUILD)/signoff/base_tve_slice

signoff-base-top: base-top
	signoff run signoff/tve_top_base.toml -j 8 --out $(BUILD)/signoff/base_tve_top

eco-floorplan-check: eco-slice
	python3 tools/floorplan_check.py --odb $(ECO)/tve_slice/final.odb

eco-scan-shift: eco-top
	SCAN_OUT=$(ECO)/scan_shift/tve_slice SCAN_NETLIST=$(ECO)/tve_slice/final.v \
		SCAN_CHAINS=$(ECO)/tve_slice/scan_chains.txt tools/scan_shift.sh tve_slice
	SCAN_OUT=$(ECO)/scan_shift/tve_top SCAN_NETLIST=$(ECO)/tve_top/final.v SCAN_CHAINS=$(ECO)/tve_top/scan_chains.txt \
		SCAN_SLICE_NETLIST=$(ECO)/tve_slice/final.v SCAN_SLICE_CHAINS=$(ECO)/tve_slice/scan_chains.txt \
		tools/scan_shift.sh tve_top

# The slice's shift exceptions of release 1.1 and the patch's crossing, for the flat reading.
# The patch's port-to-port exception is left out, since the flat reading times that path from
# register to register.
$(ECO)/tve_slice.shift.sdc: flow/constraints/tve_slice.shift.sdc flow/constraints/tve_slice_eco.shift.sdc
	mkdir -p $(ECO)
	{ cat flow/constraints/tve_slice.shift.sdc; grep '^set_false_path -hold' flow/constraints/tve_slice_eco.shift.sdc; } > $@

eco-flat-timing: eco-top $(ECO)/tve_slice.shift.sdc
	FLAT_OUT=$(ECO)/flat_timing FLAT_TOP_NETLIST=$(ECO)/tve_top/final.v FLAT_SLICE_NETLIST=$(ECO)/tve_slice/final.v \
		FLAT_TOP_SPEF=$(ECO)/tve_top/final.spef FLAT_SLICE_SPEF=$(ECO)/tve_slice/final.spef \
		FLAT_SLICE_SHIFT_SDC=$(ECO)/tve_slice.shift.sdc tools/flat_timing.sh

eco-latency-netlist: eco-top
	LATENCY_TOP_NETLIST=$(ECO)/tve_top/final.v LATENCY_SLICE_NETLIST=$(ECO)/tve_slice/final.v \
		LATENCY_OUT=$(ECO)/latency_netlist tools/latency_netlist.sh

eco-clock-arrival: eco-top
	$(call eco_orfs,tve_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_arrival.tcl RUN_LOG_NAME_STEM=clock_arrival \
		TVE_ODB=$(abspath $(ECO))/tve_top/final.odb TVE_SPEF=$(abspath $(ECO))/tve_top/final.spef \
		TVE_SLICE_LIB=$(abspath $(ECO))/tve_slice/views/tve_slice_slow.lib \
		TVE_REPORT=$(abspath $(ECO))/tve_top/clock_arrival.rpt
	cat $(ECO)/tve_top/clock_arrival.rpt
