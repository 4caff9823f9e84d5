# the partition's routed views; CORE_SLICE_VIEWS=build/core_slice/abstract_placed
# takes the placed ones
CORE_SLICE_VIEWS ?= build/core_slice/abstract
CORE_SLICE_VIEW_FILES = $(CORE_SLICE_VIEWS)/core_slice.lef $(CORE_SLICE_VIEWS)/core_slice_slow.lib \
	$(CORE_SLICE_VIEWS)/core_slice_fast.lib

SPIKE_HUB_SOURCES ?= $(shell python3 -c 'import json; print(*json.load(open("designs/spike_hub.json"))["files"])')
SPIKE_HUB_CONFIG = flow/spike_hub/config.mk
SPIKE_HUB_BUILD = build/spike_hub
SPIKE_HUB_RESULTS = $(SPIKE_HUB_BUILD)/results/asap7/spike_hub/base
SPIKE_HUB_STAMPS = $(SPIKE_HUB_BUILD)/stamps
SPIKE_HUB_VT = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(SPIKE_HUB_CONFIG))
SPIKE_HUB_SDC = constraints/spike_hub_flow.sdc constraints/spike_hub_common.sdc constraints/spike_hub_ports.sdc

SPIKE_HUB_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SPIKE_HUB_CONFIG)) \
	WORK_HOME=$(abspath $(SPIKE_HUB_BUILD)) \
	CORE_SLICE_VIEWS=$(abspath $(CORE_SLICE_VIEWS)) CORE_SLICE_BUDGET_VIEWS=$(abspath $(CORE_SLICE_BUDGET_VIEWS)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) REPAIR_SETTINGS_TCL=$(PNR_REPAIR_SETTINGS) ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CTS_ARGS="$(call clock_tree_args,$(SPIKE_HUB_CLOCK_SKEW),$(SPIKE_HUB_CLOCK_BUFFERS))"
SPIKE_HUB_CLOCK_SKEW = $(shell sed -n 's/^export HUB_CLOCK_SKEW *= *//p' $(SPIKE_HUB_CONFIG))
SPIKE_HUB_CLOCK_BUFFERS = $(shell sed -n 's/^export HUB_CLOCK_BUFFERS *= *//p' $(SPIKE_HUB_CONFIG))

SPIKE_HUB_KEEP = -o $(abspath $(SPIKE_HUB_RESULTS))/1_2_yosys.v -o $(abspath $(SPIKE_HUB_RESULTS))/1_2_yosys.sdc

.PHONY: synth-spike_hub floorplan-spike_hub global-place-spike_hub place-spike_hub check-spike_hub \
	cts-spike_hub grt-spike_hub route-spike_hub final-spike_hub timing-correlation hold-buffers

# synthesis, with the partition as a macro
$(SPIKE_HUB_BUILD)/synth/spike_hub.v: $(SPIKE_HUB_SOURCES) $(SPIKE_HUB_SDC) tools/synth.tcl $(CORE_SLICE_VIEW_FILES)
	$(call synthesize,spike_hub,$(SPIKE_HUB_BUILD)/synth,constraints/spike_hub_flow.sdc,$(SPIKE_HUB_SOURCES),$(SPIKE_HUB_VT),$(FLOW_DONT_USE),core_slice,$(filter-out %_fast.lib,$(CORE_SLICE_VIEW_FILES)))

$(SPIKE_HUB_RESULTS)/1_synth.odb: $(SPIKE_HUB_BUILD)/synth/spike_hub.v $(SPIKE_HUB_CONFIG) $(CORE_SLICE_BUDGET_VIEW_FILES)
	$(SPIKE_HUB_FLOW) synth
	ODB_FILE=$@ REPORT_FILE=$(SPIKE_HUB_BUILD)/synth/units.txt $(PNR) flow/unit_cells.tcl

synth-spike_hub: $(SPIKE_HUB_RESULTS)/1_synth.odb

# a changed hook or view takes its stage and every later one back
$(SPIKE_HUB_STAMPS)/2_1_floorplan: $(SPIKE_HUB_CONFIG) flow/spike_hub/plan.tcl flow/spike_hub/outline.tcl \
	flow/spike_hub/pins.tcl flow/core_slice/scan_swap.tcl $(CORE_SLICE_VIEW_FILES) $(CORE_SLICE_BUDGET_VIEW_FILES)
$(SPIKE_HUB_STAMPS)/2_2_floorplan_macro: flow/spike_hub/partitions.tcl
$(SPIKE_HUB_STAMPS)/2_3_floorplan_tapcell: flow/spike_hub/keepout.tcl flow/spike_hub/spares.tcl flow/spare_cells.tcl
$(SPIKE_HUB_STAMPS)/2_4_floorplan_pdn: flow/spike_hub/pdn.tcl
$(SPIKE_HUB_STAMPS)/3_1_place_gp_skip_io: flow/spike_hub/router.tcl flow/spike_hub/boundary.tcl flow/spike_hub/channel_sites.tcl \
	flow/spike_hub/pin_buffers.tcl flow/spike_hub/broadcast_plan.tcl flow/spike_hub/reset_tree.tcl flow/spike_hub/queue_regions.tcl \
	flow/core_slice/scan_stitch.tcl
$(SPIKE_HUB_STAMPS)/4_1_cts: flow/spike_hub/clock_prepare.tcl flow/spike_hub/clock_repair.tcl flow/scan_restitch.tcl flow/spike_hub/hold_cells.tcl \
	flow/spike_hub/scan_enable_tree.tcl $(SPIKE_HUB_SDC) $(PNR_REPAIR_SETTINGS)
$(SPIKE_HUB_STAMPS)/5_1_grt: flow/spike_hub/route_layers.tcl flow/spike_hub/hold_cells.tcl
$(SPIKE_HUB_STAMPS)/5_2_route: flow/spike_hub/hold_cells.tcl flow/vt_recovery.tcl flow/pre_detail_route.tcl flow/grid_cut_clearance.tcl flow/cell_cuts.py \
	flow/reroute_violations.tcl flow/spike_hub/post_route.tcl $(PNR_ROUTED_REPAIR) \
	flow/core_slice/via_keepout.tcl flow/core_slice/via_keepout_remove.tcl
$(SPIKE_HUB_STAMPS)/6_1_fill: flow/spike_hub/final_rc.tcl
$(SPIKE_HUB_STAMPS)/%:
	mkdir -p $(@D)
	rm -f $(SPIKE_HUB_RESULTS)/$*.odb
	touch $@

SPIKE_HUB_FLOORPLAN_STAMPS = $(addprefix $(SPIKE_HUB_STAMPS)/,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn)

# outline, partitions, keep-out, pins, power grid and scan swap; a new
# floorplan records the digests of the partition files it was built on
floorplan-spike_hub: synth-spike_hub $(SPIKE_HUB_FLOORPLAN_STAMPS)
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) floorplan
	ODB_FILE=$(SPIKE_HUB_RESULTS)/2_floorplan.odb DEF_FILE=$(SPIKE_HUB_BUILD)/floorplan.def $(PNR) flow/write_def.tcl
	[ $(SPIKE_HUB_RESULTS)/2_floorplan_core_slice.sha256 -nt $(SPIKE_HUB_RESULTS)/2_floorplan.odb ] || sha256sum $(wildcard $(CORE_SLICE_VIEW_FILES) $(addprefix $(CORE_SLICE_BUILD)/final/core_slice.,v spef gds)) < /dev/null > $(SPIKE_HUB_RESULTS)/2_floorplan_core_slice.sha256

# global placement with the router held to the centre and the chains stitched
global-place-spike_hub: floorplan-spike_hub $(SPIKE_HUB_STAMPS)/3_1_place_gp_skip_io
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) $(abspath $(SPIKE_HUB_RESULTS))/3_3_place_gp.odb
	ODB_FILE=$(SPIKE_HUB_RESULTS)/3_3_place_gp.odb DEF_FILE=$(SPIKE_HUB_BUILD)/global_placed.def $(PNR) flow/write_def.tcl
	ODB_FILE=$(SPIKE_HUB_RESULTS)/3_3_place_gp.odb LIB_FILES="$(SPIKE_HUB_SLOW_LIBS)" \
		SDC_FILE=constraints/spike_hub_flow.sdc $(PNR) flow/flow_checks.tcl

# repair and detailed placement, then the checks, the timing and the picture
place-spike_hub: global-place-spike_hub
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) place
	ODB_FILE=$(SPIKE_HUB_RESULTS)/3_place.odb DEF_FILE=$(SPIKE_HUB_BUILD)/placed.def $(PNR) flow/write_def.tcl
	ODB_FILE=$(SPIKE_HUB_RESULTS)/3_place.odb LIB_FILES="$(SPIKE_HUB_SLOW_LIBS)" CHECK_SUPPLIES=1 \
		SDC_FILE=constraints/spike_hub_flow.sdc $(PNR) flow/flow_checks.tcl
	$(SPIKE_HUB_CHECK)
	for mode in func shift; do \
		ODB_FILE=$(SPIKE_HUB_RESULTS)/3_place.odb LIB_FILES="$(SPIKE_HUB_SLOW_LIBS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
		SDC_FILE=constraints/spike_hub_$$mode.sdc $(PNR) flow/report_timing.tcl > $(SPIKE_HUB_BUILD)/placed_timing_$$mode.txt \
		|| exit 1; done
	DEF_FILE=$(SPIKE_HUB_BUILD)/placed.def LEF_FILES="$(SPIKE_HUB_LEFS)" IMAGE_FILE=$(SPIKE_HUB_BUILD)/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl

SPIKE_HUB_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SPIKE_HUB_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(CORE_SLICE_VIEWS)/core_slice.lef
# the same library versions as the partition's (and the flow's repair and
# sign-off): the platform also holds a later RVT SIMPLE library at FF, which a
# wildcard took in beside the earlier one, and whose delays the timer then used
spike_hub_libs = $(foreach vt,$(SPIKE_HUB_VT),$(foreach group,$(CORE_SLICE_LIB_GROUPS), \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*))) \
	$(CORE_SLICE_VIEWS)/core_slice_$(2).lib
SPIKE_HUB_SLOW_LIBS = $(call spike_hub_libs,SS,slow)
SPIKE_HUB_FAST_LIBS = $(call spike_hub_libs,FF,fast)

SPIKE_HUB_CHECK = DEF_FILE=$(SPIKE_HUB_BUILD)/placed.def LEF_FILES="$(SPIKE_HUB_LEFS)" CONFIG_FILE=$(SPIKE_HUB_CONFIG) \
	$(OPENROAD) -no_splash -exit flow/check_hub_floorplan.tcl

check-spike_hub:
	$(SPIKE_HUB_CHECK)

# timing of a stage in both modes, setup at the slow corner and hold at the fast one
spike_hub_timing = for mode in func shift; do for corner in slow fast; do \
	ODB_FILE=$(1) SDC_FILE=constraints/spike_hub_$$mode.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl TREE_BUILT=1 CORNER=$$corner $(3) \
	LIB_FILES="$$(if [ $$corner = slow ]; then echo $(SPIKE_HUB_SLOW_LIBS); else echo $(SPIKE_HUB_FAST_LIBS); fi)" \
	$(PNR) flow/report_timing.tcl > $(SPIKE_HUB_BUILD)/$(2)_timing_$${mode}_$$corner.txt || exit 1; done; done

# clock tree, then setup and hold repair against it
cts-spike_hub: place-spike_hub $(SPIKE_HUB_STAMPS)/4_1_cts
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) cts
	$(call spike_hub_timing,$(SPIKE_HUB_RESULTS)/4_cts.odb,cts)

# global route with repair; its congestion report is read before going on,
# and its timing is read on the global routes, as its repair saw them
grt-spike_hub: cts-spike_hub $(SPIKE_HUB_STAMPS)/5_1_grt
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) grt
	grep -h "overflow\|Total\|GRT-9010" $(SPIKE_HUB_BUILD)/logs/asap7/spike_hub/base/5_1_grt.log | tail -12
	$(call spike_hub_timing,$(SPIKE_HUB_RESULTS)/5_1_grt.odb,grt,ESTIMATE=global_routing)

# detailed route
route-spike_hub: grt-spike_hub $(SPIKE_HUB_STAMPS)/5_2_route
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) route
	ODB_FILE=$(SPIKE_HUB_RESULTS)/5_route.odb DEF_FILE=$(SPIKE_HUB_BUILD)/routed.def $(PNR) flow/write_def.tcl

# final database, DEF, netlist, parasitics and GDS with the partitions' own
# GDS merged in, copied out for the sign-off
SPIKE_HUB_FINAL = $(SPIKE_HUB_BUILD)/final
final-spike_hub: route-spike_hub $(SPIKE_HUB_STAMPS)/6_1_fill
	$(SPIKE_HUB_FLOW) $(SPIKE_HUB_KEEP) finish
	mkdir -p $(SPIKE_HUB_FINAL)
	for kind in def v spef sdc gds; do cp $(SPIKE_HUB_RESULTS)/6_final.$$kind $(SPIKE_HUB_FINAL)/spike_hub.$$kind || exit 1; done
	$(call spike_hub_timing,$(SPIKE_HUB_RESULTS)/6_final.odb,final,SPEF_FILE=$(SPIKE_HUB_FINAL)/spike_hub.spef)
	DEF_FILE=$(SPIKE_HUB_FINAL)/spike_hub.def LEF_FILES="$(SPIKE_HUB_LEFS)" IMAGE_FILE=$(SPIKE_HUB_FINAL)/spike_hub.png \
		IMAGE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl
	$(call provenance,$(SPIKE_HUB_FINAL),$(addprefix $(SPIKE_HUB_FINAL)/spike_hub.,def v spef sdc gds png))

# The top's worst register path as sign-off reads it, beside the flow's timer on
# the flow's extraction and on sign-off's, stage by stage, and the two
# extractions net by net (run record top-timing-3). It needs a sign-off run of
# the top in SPIKE_HUB_SIGNOFF.
SPIKE_HUB_SIGNOFF ?= build/signoff/spike_hub
SPIKE_HUB_CORRELATION = $(SPIKE_HUB_BUILD)/correlation
correlate_path = LIB_FILES="$(SPIKE_HUB_SLOW_LIBS)" ODB_FILE=$(SPIKE_HUB_RESULTS)/6_final.odb \
	SDC_FILE=constraints/spike_hub_func.sdc ENDPOINT="$$end" SPEF_FILE=$(1) \
	$(PNR) flow/correlate_path.tcl > $(SPIKE_HUB_CORRELATION)/$(2).txt || exit 1

timing-correlation:
	@for file in $(SPIKE_HUB_SIGNOFF)/timing/func/SS/setup.rpt $(SPIKE_HUB_SIGNOFF)/parasitics/SS.spef \
		$(SPIKE_HUB_RESULTS)/6_final.odb $(SPIKE_HUB_FINAL)/spike_hub.spef; do \
		test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	mkdir -p $(SPIKE_HUB_CORRELATION)
	end=$$(python3 flow/correlate.py end $(SPIKE_HUB_SIGNOFF)/timing/func/SS/setup.rpt) || { echo "$$end"; exit 1; }; \
	$(call correlate_path,$(SPIKE_HUB_FINAL)/spike_hub.spef,flow_extraction); \
	$(call correlate_path,$(SPIKE_HUB_SIGNOFF)/parasitics/SS.spef,signoff_extraction)
	python3 flow/correlate.py table $(SPIKE_HUB_SIGNOFF)/timing/func/SS/setup.rpt \
		$(SPIKE_HUB_CORRELATION)/flow_extraction.txt $(SPIKE_HUB_CORRELATION)/signoff_extraction.txt \
		$(SPIKE_HUB_FINAL)/spike_hub.spef $(SPIKE_HUB_SIGNOFF)/parasitics/SS.spef > $(SPIKE_HUB_CORRELATION)/table.txt \
		|| { cat $(SPIKE_HUB_CORRELATION)/table.txt; exit 1; }
	cat $(SPIKE_HUB_CORRELATION)/table.txt

# the top's hold buffers counted by where their paths start and end, and on
# the final database each chain's least hold slack at FF as the flow's repair
# reads it (its constraints and the partition's budget views; run record
# top-hold-1); HOLD_BUFFERS_ODB names another database, which is counted only
HOLD_BUFFERS_ODB ?= $(SPIKE_HUB_RESULTS)/6_final.odb
HOLD_BUFFERS_TIMING = $(if $(filter $(SPIKE_HUB_RESULTS)/6_final.odb,$(HOLD_BUFFERS_ODB)), \
	LIB_FILES="$(filter-out $(CORE_SLICE_VIEWS)/%,$(call spike_hub_libs,FF,fast)) $(CORE_SLICE_BUDGET_VIEWS)/core_slice_fast.lib" \
	SDC_FILE=constraints/spike_hub_flow.sdc SPEF_FILE=$(SPIKE_HUB_FINAL)/spike_hub.spef)
hold-buffers:
	test -s $(HOLD_BUFFERS_ODB) || { echo "FAIL: $(HOLD_BUFFERS_ODB) is missing"; exit 1; }
	ODB_FILE=$(HOLD_BUFFERS_ODB) $(HOLD_BUFFERS_TIMING) $(PNR) flow/hold_buffers.tcl > $(SPIKE_HUB_BUILD)/hold_buffers.txt \
		|| { cat $(SPIKE_HUB_BUILD)/hold_buffers.txt; exit 1; }
	grep -v "^read \|^generated-by" $(SPIKE_HUB_BUILD)/hold_buffers.txt
