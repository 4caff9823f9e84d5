ifndef B1_ECO_MK
B1_ECO_MK := $(lastword $(MAKEFILE_LIST))

ifndef B1_SOURCES_MK
include $(dir $(B1_ECO_MK))sources.mk
endif

# stepping B1: spares of B0's routed partition wired into the change, with
# wires and vias alone
B1_ECO = $(B1_BUILD)/eco
B1_RESULTS = $(B1_ECO)/results/asap7/core_slice/b1
B1_REPORTS = $(B1_ECO)/reports/asap7/core_slice/b1
B1_FINAL = $(B1_BUILD)/final
B1_BASE = $(B0_RESULTS)/6_final.odb

B1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CORE_SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(B1_ECO)) FLOW_VARIANT=b1 \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco-core_slice-b1 eco-core_slice-b1-fault

# B0 as routed: the start of [frozen]
$(B1_ECO)/b0_routed.def: $(B1_BASE)
	mkdir -p $(@D)
	ODB_FILE=$< DEF_FILE=$@ $(PNR) flow/write_def.tcl > $(B1_ECO)/b0_routed.txt 2>&1 || (tail -20 $(B1_ECO)/b0_routed.txt; exit 1)

# the change on B0's database, routed again where it touched
$(B1_RESULTS)/6_1_fill.odb: $(B1_BASE) flow/core_slice/eco_b1.tcl
	mkdir -p $(B1_RESULTS) $(B1_REPORTS)
	$(B1_FLOW) $(addprefix print-,$(B0_FLOW_SETTINGS)) | sed "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/" > $(B1_ECO)/flow_settings.sh
	. $(B1_ECO)/flow_settings.sh && RESULTS_DIR=$(abspath $(B1_RESULTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_BASE=$(B1_BASE) ECO_ODB=$@ ECO_REPORTS=$(B1_REPORTS) LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" \
		$(PNR) flow/core_slice/eco_b1.tcl > $(B1_ECO)/eco.txt 2>&1 || (tail -30 $(B1_ECO)/eco.txt; exit 1)
	grep -h '^eco b1:' $(B1_ECO)/eco.txt
	cp $(B0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
	cp $(B0_RESULTS)/6_final.sdc $(B1_RESULTS)/6_final.sdc

# final report, netlist, parasitics and GDS by the flow's own finishing steps
$(B1_FINAL)/core_slice.def: $(B1_RESULTS)/6_1_fill.odb
	$(B1_FLOW) do-6_report do-gds
	mkdir -p $(B1_FINAL)
	for kind in def v spef sdc gds; do cp $(B1_RESULTS)/6_final.$$kind $(B1_FINAL)/core_slice.$$kind || exit 1; done
	$(call provenance,$(B1_FINAL),$(addprefix $(B1_FINAL)/core_slice.,def v spef sdc gds))

$(B1_FINAL)/core_slice_slow.spef $(B1_FINAL)/core_slice_fast.spef: $(B1_FINAL)/core_slice.def
	$(foreach corner,slow fast,ODB_FILE=$(B1_RESULTS)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF_FILE=$(B1_FINAL)/core_slice_$(corner).spef $(PNR) flow/write_spef.tcl > $(B1_ECO)/spef_$(corner).txt 2>&1 &&) true
	$(call provenance,$(B1_FINAL),$(B1_FINAL)/core_slice_slow.spef $(B1_FINAL)/core_slice_fast.spef)

# the tag compare in B0 and B1, and the whole partition in B1, a session a
# corner: setup at the slow corner and hold at the fast one
b1_timing = ODB_FILE=$(B1_RESULTS)/6_final.odb SPEF_FILE=$(B1_FINAL)/core_slice_$(2).spef SDC_FILE=constraints/core_slice_$(1).sdc \
	CORNER=$(2) LIB_FILES="$(call b0_libs,$(2))" $(PNR) flow/report_timing.tcl > $(B1_ECO)/timing_$(1)_$(2).txt

$(B1_ECO)/timing.stamp: $(B1_FINAL)/core_slice_slow.spef
	@$(foreach corner,slow fast,$(call b0_path,$(B1_BASE),$(B0_FINAL)/core_slice_$(corner).spef,$(corner),$(B1_ECO)/path_b0_$(corner).txt) &&) true
	@$(foreach corner,slow fast,$(call b0_path,$(B1_RESULTS)/6_final.odb,$(B1_FINAL)/core_slice_$(corner).spef,$(corner),$(B1_ECO)/path_b1_$(corner).txt) &&) true
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call b1_timing,$(mode),$(corner)) &&)) true
	grep -h -A3 '^Endpoint' $(B1_ECO)/path_b0_slow.txt $(B1_ECO)/path_b1_slow.txt | grep -v '^--' | head -12
	grep -h '^worst slack' $(B1_ECO)/timing_*.txt
	touch $@

# the layers and nets that B1 changes against B0, the masks of the change
B1_MASKS = $(PYTHON_EXE) eco/b1/masks.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp

$(B1_ECO)/masks.txt: $(B1_FINAL)/core_slice.def eco/b1/masks.py
	$(B1_MASKS) $(B0_FINAL)/core_slice.gds $(B1_FINAL)/core_slice.gds $(B0_FINAL)/core_slice.def $(B1_FINAL)/core_slice.def \
		--nets $(B1_ECO)/nets_rerouted.txt > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

# the grid is never touched, and the masks check is seen failing on a B1
# GDS with one more placed cell
eco-core_slice-b1: $(B1_ECO)/timing.stamp $(B1_ECO)/masks.txt $(B1_ECO)/b0_routed.def
	cmp <($(call b0_supplies,$(B0_FINAL)/core_slice.def)) <($(call b0_supplies,$(B1_FINAL)/core_slice.def))
	DEF_FILE=$(B1_FINAL)/core_slice.def LEF_FILES="$(CORE_SLICE_LEFS)" IMAGE_FILE=$(B1_FINAL)/core_slice.png \
		IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl

B1_MASKS_FAULT = build/checks/b1_masks_fault

eco-core_slice-b1-fault: $(B1_ECO)/masks.txt
	mkdir -p $(B1_MASKS_FAULT)
	$(PYTHON_EXE) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.cell("core_slice"); cell = layout.cell("INVx2_ASAP7_75t_R"); \
		top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0))); layout.write(sys.argv[2])' \
		$(B1_FINAL)/core_slice.gds $(B1_MASKS_FAULT)/core_slice.gds
	if $(B1_MASKS) $(B0_FINAL)/core_slice.gds $(B1_MASKS_FAULT)/core_slice.gds $(B0_FINAL)/core_slice.def $(B1_FINAL)/core_slice.def \
		> $(B1_MASKS_FAULT)/masks.txt; then echo "the masks check passed a GDS with an added cell"; exit 1; fi
	grep '^FAIL: placed instances differ' $(B1_MASKS_FAULT)/masks.txt

endif
