BASE ?= $(BUILD)/base

# a level's base is built in a work folder of its own, as the flow variant spares
spares_orfs = $(call orfs,$(1)) WORK_HOME=$(abspath $(BASE))/$(1) FLOW_VARIANT=spares $(SPARES_ORFS_$(1))
spares_results = $(BASE)/$(1)/results/asap7/$(1)/spares

# the top reads the base slice's views and merges its GDS
SPARES_ORFS_tve_top = TVE_SLICE_VIEWS=$(abspath $(BASE))/tve_slice/views

# Every flop of both levels is SDFHx1 in the L flavour, and most instances of the gate kinds
# below are R.
SPARE_FLOP := SDFHx1_ASAP7_75t_L
SPARE_TIE := TIELOx1_ASAP7_75t_R

# A grid cluster holds twenty cells: the gate kinds most used in the level's release 1.1
# netlist, a buffer and two clk flops. XNOR2 stands for XOR2, being twice as common in both
# levels, and OR2 is in the slice's set alone (1,081 there, 339 at the top, where AND2 takes
# its place). The clusters stand on a grid of about 30 um over the region. A ring station's
# cluster holds ring_clk flops, and the slice's also clk flops and gates for the changes that
# u_ring_station and u_lane_in are expected to need.
SPARES_tve_slice = TVE_SPARE_REGION='1.08 1.08 86.184 173.34' TVE_SPARE_PITCH=30 TVE_SPARE_BALANCE=1 \
	TVE_SPARE_GATES='INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
	OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 \
	OA21x2_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1' \
	TVE_SPARE_FLOPS='clk 2' \
	TVE_SPARE_STATIONS=u_ring_station \
	TVE_SPARE_STATION_GATES='INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
	OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1' \
	TVE_SPARE_STATION_FLOPS='ring_clk 3 clk 3'

# along the spine, one row of clusters between the west edge and the reorder banks
SPARES_tve_top = TVE_SPARE_REGION='1.08 8.64 409.104 49.68' TVE_SPARE_PITCH=30 TVE_SPARE_BALANCE=0 \
	TVE_SPARE_GATES='INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 \
	OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 \
	OA211x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1' \
	TVE_SPARE_FLOPS='clk 2' \
	TVE_SPARE_STATIONS='u_west_station u_east_station' \
	TVE_SPARE_STATION_GATES='INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 \
	OAI21x1_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1' \
	TVE_SPARE_STATION_FLOPS='ring_clk 3'

# A tie cell serves at most ten inputs, and a spare keeps one free site on either side, which
# takes fill, so that packed clusters in empty areas keep their pins reachable.
SPARES_COMMON = TVE_SPARE_FLOP=$(SPARE_FLOP) TVE_SPARE_TIE=$(SPARE_TIE) TVE_SPARE_TIE_FANOUT=10 TVE_SPARE_PADDING=1

SPARES_FILES := flow/spares/spares.tcl flow/spares/spares_util.tcl flow/spares/slacks.tcl \
	flow/scripts/scan_util.tcl flow/scripts/rc.tcl flow/scripts/final_rc.tcl flow/eco_hold_retry.sh
BASE_SLICE_INPUTS = $(BUILD)/tve_slice/finish.stamp $(SPARES_FILES) flow/tve_slice/config.mk \
	flow/constraints/tve_slice.func.sdc
BASE_VIEW_INPUTS = $(BASE)/tve_slice/spares.stamp flow/constraints/tve_slice.func.sdc flow/scripts/views.tcl
BASE_TOP_INPUTS = $(BUILD)/tve_top/finish.stamp $(BASE)/tve_slice/views.stamp $(SPARES_FILES) \
	flow/tve_top/config.mk flow/tve_top/eco_route.tcl flow/constraints/tve_top.func.sdc

.PHONY: base-slice base-slice-views base-top

# a level's base files beside its results, as the final macro does for release 1.1
define base_final
for file in 6_final.odb:final.odb 6_final.v:final.v 6_final.gds:final.gds 6_final.spef:final.spef \
	scan_chains.txt:scan_chains.txt spares.txt:spares.txt; do \
	from=$(call spares_results,$(1))/$${file%%:*}; to=$(BASE)/$(1)/$${file##*:}; \
	cmp -s $$from $$to || cp $$from $$to || exit 1; \
done
endef

# spares on the routed slice, final report and GDS
base-slice: slice-route
	@$(STAMP) $(BASE)/tve_slice/spares.stamp --inputs $(BASE_SLICE_INPUTS) -- \
		$(MAKE) --no-print-directory base-finish-tve_slice
	@$(call base_final,tve_slice)

base-slice-views: base-slice
	@$(STAMP) $(BASE)/tve_slice/views.stamp --inputs $(BASE_VIEW_INPUTS) -- \
		$(MAKE) --no-print-directory base-slice-views-slow base-slice-views-typical base-slice-views-fast

# one session a corner, as for slice-views-%
base-slice-views-%:
	@$(call spares_orfs,tve_slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
		TVE_VIEW_CORNER=$* TVE_ABSTRACT=1 TVE_ODB=$(abspath $(BASE))/tve_slice/final.odb \
		TVE_SPEF=$(abspath $(BASE))/tve_slice/final.spef TVE_VIEWS=$(abspath $(BASE))/tve_slice/views

# spares on the routed top, which reads the base slice's views and GDS
base-top: top-route base-slice-views
	@$(STAMP) $(BASE)/tve_top/spares.stamp --inputs $(BASE_TOP_INPUTS) -- \
		$(MAKE) --no-print-directory base-finish-tve_top
	@$(call base_final,tve_top)

# From release 1.1's final database: the spares, then the final report and GDS. The top's
# incremental global route may end with overflow, as in its hold ECO (ECO_HOLD_ARGS_tve_top).
base-finish-%:
	mkdir -p $(call spares_results,$*)
	cp $(call results,$*)/6_final.odb $(call spares_results,$*)/6_0_release.odb
	cp $(call results,$*)/6_final.sdc $(call spares_results,$*)/6_0_release.sdc
	flow/eco_hold_retry.sh $(BASE)/$*/logs/asap7/$*/spares/6_0_spares.log \
		$(call spares_results,$*)/6_0_spares_pins.txt -- \
		$(call spares_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares.tcl RUN_LOG_NAME_STEM=6_0_spares \
		TVE_RELEASE_CHAINS=$(abspath $(call results,$*))/scan_chains.txt \
		TVE_SPARE_RETRY=$(abspath $(call spares_results,$*))/6_0_spares_pins.txt \
		$(SPARES_COMMON) $(SPARES_$*) $(ECO_HOLD_ARGS_$*)
	$(call spares_orfs,$*) do-6_report do-gds POST_FINAL_REPORT_TCL=$(CURDIR)/flow/spares/slacks.tcl

# Sign-off's reading of the timing (flow/spares/timing.tcl) for release 1.1 and the base, one
# session a level, version, mode and corner, each on one thread.
TIMING_CASES := $(foreach mode,func shift,$(mode).slow $(mode).fast)
TIMING_RUNS := $(foreach level,tve_slice tve_top,$(foreach version,release base,$(addprefix $(level).$(version).,$(TIMING_CASES))))
timing_odb_release = $(abspath $(BUILD))/$(1)/final
timing_odb_base = $(abspath $(BASE))/$(1)/final
timing_views_base = TVE_SLICE_VIEWS=$(abspath $(BASE))/tve_slice/views

define timing_rule
base-timing-$(1).$(2).$(3).$(4):
	@$$(call orfs,$(1)) NUM_CORES=1 WORK_HOME=$$(abspath $$(BASE))/$(1) FLOW_VARIANT=timing $$(timing_views_$(2)) \
		run RUN_SCRIPT=$$(CURDIR)/flow/spares/timing.tcl RUN_LOG_NAME_STEM=$(2)_$(3)_$(4) \
		TVE_TIMING_CORNER=$(4) TVE_TIMING_SDC=$$(CURDIR)/flow/constraints/$(1).$(3).sdc \
		TVE_ODB=$$(call timing_odb_$(2),$(1)).odb TVE_SPEF=$$(call timing_odb_$(2),$(1)).spef \
		TVE_TIMING_REPORT=$$(abspath $$(BASE))/timing/$(1).$(2).$(3).$(4).rpt > /dev/null
endef
timing_eval = $(eval $(call timing_rule,$(word 1,$(1)),$(word 2,$(1)),$(word 3,$(1)),$(word 4,$(1))))
$(foreach run,$(TIMING_RUNS),$(call timing_eval,$(subst ., ,$(run))))

.PHONY: base-timing-tve_slice base-timing-tve_top
base-timing-tve_slice: $(addprefix base-timing-,$(filter tve_slice.%,$(TIMING_RUNS)))
	@head -q -n 1 $(addprefix $(BASE)/timing/,$(addsuffix .rpt,$(filter tve_slice.%,$(TIMING_RUNS))))

base-timing-tve_top: $(addprefix base-timing-,$(filter tve_top.%,$(TIMING_RUNS)))
	@head -q -n 1 $(addprefix $(BASE)/timing/,$(addsuffix .rpt,$(filter tve_top.%,$(TIMING_RUNS))))

.PHONY: base-check
base-check: base-check-tve_slice base-check-tve_top base-scan-shift-tve_slice base-scan-shift-tve_top
	python3 tools/floorplan_check.py --odb $(BASE)/tve_slice/final.odb

# the spare rules and the chains of a level's base (flow/spares/spares_check.tcl)
base-check-%:
	@$(call spares_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares_check.tcl RUN_LOG_NAME_STEM=check \
		TVE_ODB=$(abspath $(BASE))/$*/final.odb TVE_SPARES=$(abspath $(BASE))/$*/spares.txt \
		TVE_CHAINS=$(abspath $(BASE))/$*/scan_chains.txt $(SPARES_COMMON) | grep '^spares check'

# scan shift through every chain of a level's base
base-scan-shift-%:
	SCAN_OUT=$(BASE)/scan_shift/$* SCAN_NETLIST=$(BASE)/$*/final.v SCAN_CHAINS=$(BASE)/$*/scan_chains.txt \
		SCAN_SLICE_NETLIST=$(BASE)/tve_slice/final.v SCAN_SLICE_CHAINS=$(BASE)/tve_slice/scan_chains.txt \
		tools/scan_shift.sh $*

# a picture of each level's base with the spares marked
SPARES_IMAGE_RESOLUTION_tve_slice = 0.05
SPARES_IMAGE_RESOLUTION_tve_top = 0.2
.PHONY: base-images
base-images: base-image-tve_slice base-image-tve_top
base-image-%:
	@$(call spares_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/spares/spares_image.tcl RUN_LOG_NAME_STEM=image \
		TVE_ODB=$(abspath $(BASE))/$*/final.odb TVE_IMAGE=$(abspath $(BASE))/$*/spares.png \
		TVE_IMAGE_RESOLUTION=$(SPARES_IMAGE_RESOLUTION_$*)
