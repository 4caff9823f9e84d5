ifndef TOOLS_MK
include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk
endif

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
CORE_SLICE_SDC = constraints/core_slice_flow.sdc constraints/core_slice_common.sdc constraints/core_slice_ports.sdc

CORE_SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CORE_SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(CORE_SLICE_BUILD)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# the flow takes the netlist as it stands: without these it synthesizes again
CORE_SLICE_KEEP = -o $(abspath $(CORE_SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(CORE_SLICE_RESULTS))/1_2_yosys.sdc

.PHONY: synth-core_slice floorplan-core_slice global-place-core_slice place-core_slice check-core_slice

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
$(CORE_SLICE_STAMPS)/2_4_floorplan_pdn: flow/core_slice/pdn.tcl
$(CORE_SLICE_STAMPS)/3_1_place_gp_skip_io: flow/core_slice/scan_stitch.tcl
$(CORE_SLICE_STAMPS)/%:
	mkdir -p $(@D)
	rm -f $(CORE_SLICE_RESULTS)/$*.odb
	touch $@

CORE_SLICE_FLOORPLAN_STAMPS = $(addprefix $(CORE_SLICE_STAMPS)/,2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn)

# floorplan, srams, pins, power grid and scan swap
floorplan-core_slice: synth-core_slice $(CORE_SLICE_FLOORPLAN_STAMPS)
	$(CORE_SLICE_FLOW) $(CORE_SLICE_KEEP) floorplan
	ODB_FILE=$(CORE_SLICE_RESULTS)/2_floorplan.odb DEF_FILE=$(CORE_SLICE_BUILD)/floorplan.def $(PNR) flow/write_def.tcl

# global placement with the chains stitched, as the integration checks run it
global-place-core_slice: floorplan-core_slice $(CORE_SLICE_STAMPS)/3_1_place_gp_skip_io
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
CORE_SLICE_SLOW_LIBS = $(foreach vt,$(CORE_SLICE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

CORE_SLICE_CHECK = DEF_FILE=$(CORE_SLICE_BUILD)/placed.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
	$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

check-core_slice:
	$(CORE_SLICE_CHECK)
