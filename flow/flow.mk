ifndef TOOLS_MK
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif
include flow/provenance.mk

OPENROAD ?= openroad

# cells barred from synthesis and layout: those without a scan twin, and the
# platform's own list, which a command line setting replaces
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

CORE_SLICE_SOURCES ?= $(shell python3 -c 'import json; print(*json.load(open("designs/core_slice.json"))["files"])')
CORE_SLICE_CONFIG = flow/core_slice/config.mk
CORE_SLICE_BUILD = build/core_slice
CORE_SLICE_RESULTS = $(CORE_SLICE_BUILD)/results/asap7/core_slice/base
CORE_SLICE_STAMPS = $(CORE_SLICE_BUILD)/stamps
CORE_SLICE_VT = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(CORE_SLICE_CONFIG))
CORE_SLICE_SDC = constraints/core_slice_flow.sdc constraints/core_slice_common.sdc constraints/core_slice_drivers.sdc \
	constraints/core_slice_ports.sdc

CORE_SLICE_CLOCK_SKEW = $(shell sed -n 's/^export SLICE_CLOCK_SKEW *= *//p' flow/core_slice/cts.mk)
CORE_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CORE_SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(CORE_SLICE_BUILD)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	CTS_ARGS="$(call clock_tree_args,$(CORE_SLICE_CLOCK_SKEW))"

# the flow takes the netlist as it stands: without these it synthesizes again
CORE_SLICE_KEEP = -o $(abspath $(CORE_SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(CORE_SLICE_RESULTS))/1_2_yosys.sdc

.PHONY: synth-core_slice floorplan-core_slice global-place-core_slice place-core_slice check-core_slice \
	abstract-placed-core_slice cts-core_slice grt-core_slice route-core_slice final-core_slice abstract-core_slice \
	budget-views-core_slice

# synthesis
$(CORE_SLICE_BUILD)/synth/core_slice.v: $(CORE_SLICE_SOURCES) $(CORE_SLICE_SDC) tools/synth.tcl
	$(call synthesize,core_slice,$(CORE_SLICE_BUILD)/synth,constraints/core_slice_flow.sdc,$(CORE_SLICE_SOURCES),$(CORE_SLICE_VT),$(FLOW_DONT_USE))

$(CORE_SLICE_RESULTS)/1_synth.odb: $(CORE_SLICE_BUILD)/synth/core_slice.v $(CORE_SLICE_CONFIG)
	$(CORE_SLICE_FLOW) synth
	ODB_FILE=$@ REPORT_FILE=$(CORE_SLICE_BUILD)/synth/units.txt $(PNR) flow/unit_cells.tcl

synth-core_slice: $(CORE_SLICE_RESULTS)/1_synth.odb

# a changed hook takes its stage and every later one back
$(CORE_SLICE_STAMPS)/2_1_floorplan: $(CORE_SLICE_CONFIG) flow/core_slice/outline.tcl flow/core_slice/scan_swap.tcl flow/core_slice/pins.tcl
$(CORE_SLICE_STAMPS)/2_2_floorplan_macro: flow/core_slice/macros.tcl
$(CORE_SLICE_STAMPS)/2_3_floorplan_tapcell: flow/core_slice/spares.tcl flow/spare_cells.tcl
$(CORE_SLICE_STAMPS)/2_4_floorplan_pdn: flow/core_slice/pdn.tcl flow/core_slice/supply_pins.tcl
$(CORE_SLICE_STAMPS)/3_1_place_gp_skip_io: flow/core_slice/scan_stitch.tcl
$(CORE_SLICE_STAMPS)/3_2_place_iop: flow/core_slice/pin_access.tcl
$(CORE_SLICE_STAMPS)/4_1_cts: flow/core_slice/cts.mk flow/core_slice/clock_prepare.tcl flow/core_slice/clock_repair.tcl \
	$(CORE_SLICE_SDC)
$(CORE_SLICE_STAMPS)/5_1_grt: flow/core_slice/route.mk
$(CORE_SLICE_STAMPS)/5_2_route: flow/pre_detail_route.tcl flow/grid_cut_clearance.tcl flow/cell_cuts.py \
	flow/core_slice/via_keepout.tcl flow/core_slice/via_keepout_remove.tcl
$(CORE_SLICE_STAMPS)/6_1_fill: flow/core_slice/final.mk
$(CORE_SLICE_STAMPS)/%:
	mkdir -p $(@D)
	rm -f $(CORE_SLICE_RESULTS)/$*.odb
	touch $@

CORE_SLICE_FLOORPLAN_STAMPS = $(addprefix $(CORE_SLICE_STAMPS)/,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn)

# floorplan, srams, pins, power grid and scan swap
floorplan-core_slice: synth-core_slice $(CORE_SLICE_FLOORPLAN_STAMPS)
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) floorplan
	ODB_FILE=$(CORE_SLICE_RESULTS)/2_floorplan.odb DEF_FILE=$(CORE_SLICE_BUILD)/floorplan.def $(PNR) flow/write_def.tcl

# global placement with the chains stitched, as the integration checks run it
global-place-core_slice: floorplan-core_slice $(CORE_SLICE_STAMPS)/3_1_place_gp_skip_io $(CORE_SLICE_STAMPS)/3_2_place_iop
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) $(abspath $(CORE_SLICE_RESULTS))/3_3_place_gp.odb
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb DEF_FILE=$(CORE_SLICE_BUILD)/global_placed.def $(PNR) flow/write_def.tcl
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" \
		SDC_FILE=constraints/core_slice_flow.sdc $(PNR) flow/flow_checks.tcl

# repair and detailed placement, then the picture, the timing and the checks
place-core_slice: global-place-core_slice
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) place
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_place.odb DEF_FILE=$(CORE_SLICE_BUILD)/placed.def $(PNR) flow/write_def.tcl
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_place.odb LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" CHECK_SUPPLIES=1 \
		SDC_FILE=constraints/core_slice_flow.sdc $(PNR) flow/flow_checks.tcl
	$(CORE_SLICE_CHECK)
	for mode in func shift; do \
		ODB_FILE=$(CORE_SLICE_RESULTS)/3_place.odb LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
		SDC_FILE=constraints/core_slice_$$mode.sdc $(PNR) flow/report_timing.tcl > $(CORE_SLICE_BUILD)/placed_timing_$$mode.txt \
		|| exit 1; done
	DEF_FILE=$(CORE_SLICE_BUILD)/placed.def LEF_FILES="$(CORE_SLICE_LEFS)" IMAGE_FILE=$(CORE_SLICE_BUILD)/placed.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl

CORE_SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(CORE_SLICE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef

# liberty of one corner (SS, TT or FF) for every threshold in use, the sram last;
# the sram has one typical view, which serves at every corner
CORE_SLICE_LIB_GROUPS = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
core_slice_libs = $(foreach vt,$(CORE_SLICE_VT),$(foreach group,$(CORE_SLICE_LIB_GROUPS), \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
CORE_SLICE_SLOW_LIBS = $(call core_slice_libs,SS)
CORE_SLICE_TYPICAL_LIBS = $(call core_slice_libs,TT)
CORE_SLICE_FAST_LIBS = $(call core_slice_libs,FF)

CORE_SLICE_CHECK = DEF_FILE=$(CORE_SLICE_BUILD)/placed.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
	$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

check-core_slice:
	$(CORE_SLICE_CHECK)

# budget views for the top's flow: the routed views with each port's arcs set
# to its budget, counted from the registers' mean clock arrival that a
# session of each corner measures on the final database
CORE_SLICE_BUDGET_VIEWS = $(CORE_SLICE_BUILD)/budget_views
# scan_en is held by case analysis in the functional mode, whose budgets the
# views carry, so it keeps the routed view's arcs; its shift budget is the
# boundary check's and the sign-off's
CORE_SLICE_BUDGET_ROUTED = scan_en
CORE_SLICE_BUDGET_VIEW_FILES = $(CORE_SLICE_BUDGET_VIEWS)/core_slice_slow.lib $(CORE_SLICE_BUDGET_VIEWS)/core_slice_fast.lib

include flow/spike_hub.mk

# early abstract of the placed partition, for the top's floorplan: ideal clock,
# one corner a session, so that no view takes another corner's delays
CORE_SLICE_VIEWS_SDC = constraints/core_slice_views.sdc
CORE_SLICE_ABSTRACT_PLACED = $(CORE_SLICE_BUILD)/abstract_placed

abstract-placed-core_slice: place-core_slice
	mkdir -p $(CORE_SLICE_ABSTRACT_PLACED)
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_place.odb LEF_FILE=$(CORE_SLICE_ABSTRACT_PLACED)/core_slice.lef \
		PINS_FILE=$(CORE_SLICE_ABSTRACT_PLACED)/core_slice_pins.txt $(PNR) flow/write_abstract.tcl
	for corner in slow typical fast; do \
		ODB_FILE=$(CORE_SLICE_RESULTS)/3_place.odb SDC_FILE=$(CORE_SLICE_VIEWS_SDC) RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
		LIB_FILES="$$(case $$corner in slow) echo $(CORE_SLICE_SLOW_LIBS);; typical) echo $(CORE_SLICE_TYPICAL_LIBS);; \
			fast) echo $(CORE_SLICE_FAST_LIBS);; esac)" \
		LIBRARY_NAME=core_slice_$$corner LIB_FILE=$(CORE_SLICE_ABSTRACT_PLACED)/core_slice_$$corner.lib \
		$(PNR) flow/write_timing_view.tcl || exit 1; done

# timing of a stage in both modes, setup at the slow corner and hold at the fast one
core_slice_timing = for mode in func shift; do for corner in slow fast; do \
	ODB_FILE=$(1) SDC_FILE=constraints/core_slice_$$mode.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl $(2) CORNER=$$corner \
	LIB_FILES="$$(if [ $$corner = slow ]; then echo $(CORE_SLICE_SLOW_LIBS); else echo $(CORE_SLICE_FAST_LIBS); fi)" \
	$(PNR) flow/report_timing.tcl > $(CORE_SLICE_BUILD)/$(3)_timing_$${mode}_$$corner.txt || exit 1; done; done

# clock tree with the srams early, then setup and hold repair against it
cts-core_slice: place-core_slice $(CORE_SLICE_STAMPS)/4_1_cts
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) cts
	$(call core_slice_timing,$(CORE_SLICE_RESULTS)/4_cts.odb,TREE_BUILT=1,cts)

# global route with repair; its congestion report is read before going on
grt-core_slice: cts-core_slice $(CORE_SLICE_STAMPS)/5_1_grt
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) grt
	grep -h "overflow\|Total" $(CORE_SLICE_BUILD)/logs/asap7/core_slice/base/5_1_grt.log | tail -12
	$(call core_slice_timing,$(CORE_SLICE_RESULTS)/5_1_grt.odb,TREE_BUILT=1,grt)

# detailed route and fill cells
route-core_slice: grt-core_slice $(CORE_SLICE_STAMPS)/5_2_route
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) route

# final database, DEF, netlist, parasitics and GDS, copied out as the hand-off views
CORE_SLICE_FINAL = $(CORE_SLICE_BUILD)/final
final-core_slice: route-core_slice $(CORE_SLICE_STAMPS)/6_1_fill
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) finish
	mkdir -p $(CORE_SLICE_FINAL)
	for kind in def v spef sdc gds; do cp $(CORE_SLICE_RESULTS)/6_final.$$kind $(CORE_SLICE_FINAL)/core_slice.$$kind || exit 1; done
	$(call core_slice_timing,$(CORE_SLICE_RESULTS)/6_final.odb,SPEF_FILE=$(CORE_SLICE_FINAL)/core_slice.spef,final)
	DEF_FILE=$(CORE_SLICE_FINAL)/core_slice.def LEF_FILES="$(CORE_SLICE_LEFS)" IMAGE_FILE=$(CORE_SLICE_FINAL)/core_slice.png \
		IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl
	$(call provenance,$(CORE_SLICE_FINAL),$(addprefix $(CORE_SLICE_FINAL)/core_slice.,def v spef sdc gds png))

# routed abstract, pin order and a timing view per corner, each in its own session
CORE_SLICE_ABSTRACT = $(CORE_SLICE_BUILD)/abstract
abstract-core_slice: final-core_slice
	mkdir -p $(CORE_SLICE_ABSTRACT)
	ODB_FILE=$(CORE_SLICE_RESULTS)/6_final.odb LEF_FILE=$(CORE_SLICE_ABSTRACT)/core_slice.lef \
		PINS_FILE=$(CORE_SLICE_ABSTRACT)/core_slice_pins.txt $(PNR) flow/write_abstract.tcl
	for corner in slow typical fast; do \
		ODB_FILE=$(CORE_SLICE_RESULTS)/6_final.odb SDC_FILE=$(CORE_SLICE_VIEWS_SDC) SPEF_FILE=$(CORE_SLICE_FINAL)/core_slice.spef \
		LIB_FILES="$$(case $$corner in slow) echo $(CORE_SLICE_SLOW_LIBS);; typical) echo $(CORE_SLICE_TYPICAL_LIBS);; \
			fast) echo $(CORE_SLICE_FAST_LIBS);; esac)" \
		LIBRARY_NAME=core_slice_$$corner LIB_FILE=$(CORE_SLICE_ABSTRACT)/core_slice_$$corner.lib \
		$(PNR) flow/write_timing_view.tcl || exit 1; done
	$(call provenance,$(CORE_SLICE_ABSTRACT),$(CORE_SLICE_ABSTRACT))

core_slice_corner_libs = $(if $(filter slow,$(1)),$(CORE_SLICE_SLOW_LIBS),$(if $(filter fast,$(1)),$(CORE_SLICE_FAST_LIBS),$(CORE_SLICE_TYPICAL_LIBS)))

$(CORE_SLICE_BUDGET_VIEWS)/core_slice_%.lib: $(CORE_SLICE_ABSTRACT)/core_slice_%.lib $(CORE_SLICE_RESULTS)/6_final.odb \
	$(CORE_SLICE_FINAL)/core_slice.spef $(CORE_SLICE_VIEWS_SDC) constraints/core_slice_common.sdc constraints/core_slice_ports.sdc \
	flow/write_budget_view.tcl flow/budget_liberty.py
	mkdir -p $(@D)
	ODB_FILE=$(CORE_SLICE_RESULTS)/6_final.odb SPEF_FILE=$(CORE_SLICE_FINAL)/core_slice.spef SDC_FILE=$(CORE_SLICE_VIEWS_SDC) \
		LIB_FILES="$(call core_slice_corner_libs,$*)" BUDGET_FILE=$(@D)/core_slice_$*_budgets.txt \
		$(PNR) flow/write_budget_view.tcl > $(@D)/core_slice_$*.log 2>&1 || (tail -5 $(@D)/core_slice_$*.log; exit 1)
	python3 flow/budget_liberty.py $< $(@D)/core_slice_$*_budgets.txt $@ --library core_slice_budget_$* \
		--report $(@D)/core_slice_$*_arcs.txt --routed $(CORE_SLICE_BUDGET_ROUTED)

budget-views-core_slice: $(CORE_SLICE_BUDGET_VIEW_FILES)
