ifndef ECO_MK
ECO_MK := $(lastword $(MAKEFILE_LIST))

# stepping B0: the frozen sources copied and patched, then the ECO on the
# routed base partition
B0_BUILD = build/b0
B0_SOURCES = $(B0_BUILD)/src
B0_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)

.PHONY: b0-sources synth-core_slice-b0

# a fresh copy on every change of the frozen sources or the patches
$(B0_SOURCES)/stamp: $(B0_PATCHES) $(wildcard rtl/*.v sim/*.v tb/*.sv tb/ref/*.sv tb/cells/*.v tests/*.sv)
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp -r rtl sim tb tests $(B0_SOURCES)/
	for patch in $(B0_PATCHES); do patch -d $(B0_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

b0-sources: $(B0_SOURCES)/stamp

# synthesis of the patched sources, as the base partition's
B0_DESIGN = designs/core_slice-b0.json
B0_SOURCE_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(B0_DESIGN)"))["files"])')
B0_SYNTH = $(B0_BUILD)/synth

$(B0_SYNTH)/core_slice.v: $(B0_SOURCES)/stamp $(B0_DESIGN) $(CORE_SLICE_SDC) tools/synth.tcl
	$(call synthesize,core_slice,$(B0_SYNTH),constraints/core_slice_flow.sdc,$(B0_SOURCE_FILES),$(CORE_SLICE_VT),$(FLOW_DONT_USE))

synth-core_slice-b0: $(B0_SYNTH)/core_slice.v

# the routed base partition that the change is made on; a newly routed base
# is given as ECO_BASE=FILE.odb, with its .sdc beside it
ECO_BASE ?= $(CORE_SLICE_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(ECO_BASE:.odb=.sdc)
ECO_BASE_SPEF ?= $(ECO_BASE:.odb=.spef)

# registers whose next state differs in B0; no new register is needed
B0_REGISTERS = u_ingress_filter/hit_index* u_ingress_filter/hit_valid u_ingress_filter/miss

B0_ECO = $(B0_BUILD)/eco
B0_RESULTS = $(B0_ECO)/results/asap7/core_slice/b0
B0_REPORTS = $(B0_ECO)/reports/asap7/core_slice/b0
B0_FINAL = $(B0_BUILD)/final
B0_ABSTRACT = $(B0_BUILD)/abstract

# setup margin of the repair on the new cells, in ps, against the estimate by
# placement that the repair reads before routing
B0_SETUP_MARGIN = 20

# settings that the ECO takes from the partition's flow as it stands
B0_FLOW_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FILL_CELLS \
	PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL PYTHON_EXE

# a base routed with other router hooks than the flow's present ones names
# them here, since a hook that reworks the grid must not run on the ECO alone
# (B0_BASE_HOOKS="PRE_DETAIL_ROUTE_TCL=$(abspath flow/core_slice/via_keepout.tcl)")
B0_BASE_HOOKS ?=

B0_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CORE_SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(B0_ECO)) FLOW_VARIANT=b0 \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco-core_slice-b0 abstract-core_slice-b0 final-spike_hub-b0

# fan-in cones of the changed registers in the new netlist
$(B0_ECO)/cone.tcl: $(B0_SYNTH)/core_slice.v flow/core_slice/eco_cone.tcl
	mkdir -p $(@D)
	DESIGN_NAME=core_slice NETLIST_FILE=$< LEF_FILES="$(CORE_SLICE_LEFS)" LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" \
		ECO_REGISTERS="$(B0_REGISTERS)" CONE_FILE=$@ $(PNR) flow/core_slice/eco_cone.tcl > $(B0_ECO)/cone.txt 2>&1 \
		|| (tail -20 $(B0_ECO)/cone.txt; exit 1)
	grep -h '^eco cone:' $(B0_ECO)/cone.txt

# the cones patched into the routed base, placed and routed with every base
# cell held, then filled
$(B0_RESULTS)/6_1_fill.odb: $(ECO_BASE) $(B0_ECO)/cone.tcl flow/core_slice/eco_patch.tcl
	mkdir -p $(B0_RESULTS) $(B0_REPORTS)
	$(B0_FLOW) $(B0_BASE_HOOKS) $(addprefix print-,$(B0_FLOW_SETTINGS)) | sed "s/^\([A-Z_]*\): \(.*\)$$/export \1='\2'/" > $(B0_ECO)/flow_settings.sh
	. $(B0_ECO)/flow_settings.sh && RESULTS_DIR=$(abspath $(B0_RESULTS)) PLATFORM_DIR=$(PLATFORM_DIR) \
		ECO_BASE=$(ECO_BASE) CONE_FILE=$(B0_ECO)/cone.tcl ECO_ODB=$@ ECO_REPORTS=$(B0_REPORTS) \
		LIB_FILES="$(CORE_SLICE_SLOW_LIBS)" SDC_FILE=constraints/core_slice_flow.sdc RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
		$(PNR) flow/core_slice/eco_patch.tcl > $(B0_ECO)/patch.txt 2>&1 || (tail -30 $(B0_ECO)/patch.txt; exit 1)
	grep -h '^eco patch:' $(B0_ECO)/patch.txt
	cp $(ECO_BASE_SDC) $(B0_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(B0_RESULTS)/6_final.sdc

# final report, netlist, parasitics and GDS by the flow's own finishing steps
$(B0_FINAL)/core_slice.def: $(B0_RESULTS)/6_1_fill.odb
	$(B0_FLOW) do-6_report do-gds
	mkdir -p $(B0_FINAL)
	for kind in def v spef sdc gds; do cp $(B0_RESULTS)/6_final.$$kind $(B0_FINAL)/core_slice.$$kind || exit 1; done
	$(call provenance,$(B0_FINAL),$(addprefix $(B0_FINAL)/core_slice.,def v spef sdc gds))

# one file a corner, although the platform has a single set of extraction rules
$(B0_FINAL)/core_slice_slow.spef $(B0_FINAL)/core_slice_fast.spef: $(B0_FINAL)/core_slice.def
	$(foreach corner,slow fast,ODB_FILE=$(B0_RESULTS)/6_final.odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF_FILE=$(B0_FINAL)/core_slice_$(corner).spef $(PNR) flow/write_spef.tcl > $(B0_ECO)/spef_$(corner).txt 2>&1 &&) true
	$(call provenance,$(B0_FINAL),$(B0_FINAL)/core_slice_slow.spef $(B0_FINAL)/core_slice_fast.spef)

# the tag compare before and after, and the whole partition after, in a
# session a corner: setup at the slow corner and hold at the fast one
b0_libs = $(if $(filter slow,$(1)),$(CORE_SLICE_SLOW_LIBS),$(CORE_SLICE_FAST_LIBS))
b0_path = ODB_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=constraints/core_slice_func.sdc CORNER=$(3) LIB_FILES="$(call b0_libs,$(3))" \
	ECO_REGISTERS="$(B0_REGISTERS)" $(PNR) flow/core_slice/eco_path.tcl > $(4) 2>&1
b0_timing = ODB_FILE=$(B0_RESULTS)/6_final.odb SPEF_FILE=$(B0_FINAL)/core_slice_$(2).spef SDC_FILE=constraints/core_slice_$(1).sdc \
	CORNER=$(2) LIB_FILES="$(call b0_libs,$(2))" $(PNR) flow/report_timing.tcl > $(B0_ECO)/timing_$(1)_$(2).txt

$(B0_ECO)/timing.stamp: $(B0_FINAL)/core_slice_slow.spef
	@$(foreach corner,slow fast,$(call b0_path,$(ECO_BASE),$(ECO_BASE_SPEF),$(corner),$(B0_ECO)/path_base_$(corner).txt) &&) true
	@$(foreach corner,slow fast,$(call b0_path,$(B0_RESULTS)/6_final.odb,$(B0_FINAL)/core_slice_$(corner).spef,$(corner),$(B0_ECO)/path_b0_$(corner).txt) &&) true
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call b0_timing,$(mode),$(corner)) &&)) true
	grep -h -A3 '^Endpoint' $(B0_ECO)/path_base_slow.txt $(B0_ECO)/path_b0_slow.txt | grep -v '^--' | head -12
	touch $@

# the grid is never touched: its wiring in the DEF must equal the base's
b0_supplies = sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(1)

eco-core_slice-b0: $(B0_ECO)/timing.stamp
	cmp <($(call b0_supplies,$(ECO_BASE:.odb=.def))) <($(call b0_supplies,$(B0_FINAL)/core_slice.def))
	python3 eco/frozen_except.py $(B0_CONFIG) $(B0_REPORTS)/cells.txt --check
	ODB_FILE=$(ECO_BASE) DEF_FILE=$(B0_ECO)/base_routed.def $(PNR) flow/write_def.tcl > $(B0_ECO)/base_routed.txt 2>&1
	DEF_FILE=$(B0_FINAL)/core_slice.def LEF_FILES="$(CORE_SLICE_LEFS)" IMAGE_FILE=$(B0_FINAL)/core_slice.png \
		IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/save_image.tcl

# the cells that the ECO removes are the [frozen] except list of the B0
# configuration, written from its report; the ECO target checks the two agree,
# and the check is seen failing on a copy with one name left out
B0_CONFIG = signoff/core_slice-b0.toml
B0_FROZEN_FAULT = build/checks/frozen_except_fault

.PHONY: b0-frozen-except b0-frozen-except-fault

b0-frozen-except: $(B0_ECO)/timing.stamp
	python3 eco/frozen_except.py $(B0_CONFIG) $(B0_REPORTS)/cells.txt --write

b0-frozen-except-fault:
	mkdir -p $(B0_FROZEN_FAULT)
	sed '0,/^  "[^"]*", /s//  /' $(B0_CONFIG) > $(B0_FROZEN_FAULT)/core_slice-b0.toml
	! cmp -s $(B0_CONFIG) $(B0_FROZEN_FAULT)/core_slice-b0.toml
	if python3 eco/frozen_except.py $(B0_FROZEN_FAULT)/core_slice-b0.toml $(B0_REPORTS)/cells.txt --check \
		> $(B0_FROZEN_FAULT)/check.txt; then echo "the except check passed a list with a name left out"; exit 1; fi
	grep '^FAIL: .*1 removed cells not listed' $(B0_FROZEN_FAULT)/check.txt

# routed abstract, pin order and a timing view per corner, each in its own
# session: $(call routed_abstract,DATABASE,SPEF,FOLDER)
define routed_abstract
mkdir -p $(3)
ODB_FILE=$(1) LEF_FILE=$(3)/core_slice.lef \
	PINS_FILE=$(3)/core_slice_pins.txt $(PNR) flow/write_abstract.tcl
for corner in slow typical fast; do \
	ODB_FILE=$(1) SDC_FILE=$(CORE_SLICE_VIEWS_SDC) SPEF_FILE=$(2) \
	LIB_FILES="$$(case $$corner in slow) echo $(CORE_SLICE_SLOW_LIBS);; typical) echo $(CORE_SLICE_TYPICAL_LIBS);; \
		fast) echo $(CORE_SLICE_FAST_LIBS);; esac)" \
	LIBRARY_NAME=core_slice_$$corner LIB_FILE=$(3)/core_slice_$$corner.lib \
	$(PNR) flow/write_timing_view.tcl || exit 1; done
endef

abstract-core_slice-b0: eco-core_slice-b0
	$(call routed_abstract,$(B0_RESULTS)/6_final.odb,$(B0_FINAL)/core_slice.spef,$(B0_ABSTRACT))
	$(call provenance,$(B0_ABSTRACT),$(B0_ABSTRACT))

# a routed top finished again as a stepping with its partition's views and
# GDS, and copied out with a record of the partition files it was built on;
# the database it started from is written out once more as the start of
# [frozen]: $(call finish_top,REVISION,DATABASE,FOLDER,VIEWS,PARTITION,START)
# make -n prints the flow's call without going into it
define finish_top
mkdir -p $(3)/results/asap7/spike_hub/$(1) $(3)/final
cp $(dir $(2))6_1_fill.odb $(dir $(2))6_1_fill.sdc $(dir $(2))6_final.sdc \
	$(3)/results/asap7/spike_hub/$(1)/
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(SPIKE_HUB_CONFIG)) \
	WORK_HOME=$(abspath $(3)) FLOW_VARIANT=$(1) CORE_SLICE_VIEWS=$(abspath $(4)) \
	ADDITIONAL_GDS=$(abspath $(5)/core_slice.gds) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_report do-gds
for kind in def v spef sdc gds; do cp $(3)/results/asap7/spike_hub/$(1)/6_final.$$kind $(3)/final/spike_hub.$$kind || exit 1; done
sha256sum $(addprefix $(4)/core_slice,.lef _slow.lib _fast.lib) $(addprefix $(5)/core_slice.,v spef gds) > $(3)/results/asap7/spike_hub/$(1)/6_final_core_slice.sha256
ODB_FILE=$(2) DEF_FILE=$(3)/$(6).def $(PNR) flow/write_def.tcl > $(3)/$(6).txt 2>&1
endef

# the routed base top finished again with the B0 partition
SPIKE_HUB_B0 = $(B0_BUILD)/spike_hub
SPIKE_HUB_B0_RESULTS = $(SPIKE_HUB_B0)/results/asap7/spike_hub/b0
SPIKE_HUB_B0_FINAL = $(SPIKE_HUB_B0)/final
SPIKE_HUB_BASE ?= $(SPIKE_HUB_RESULTS)/6_final.odb

final-spike_hub-b0: abstract-core_slice-b0
	$(call finish_top,b0,$(SPIKE_HUB_BASE),$(SPIKE_HUB_B0),$(B0_ABSTRACT),$(B0_FINAL),base_routed)
	$(call provenance,$(SPIKE_HUB_B0_FINAL),$(addprefix $(SPIKE_HUB_B0_FINAL)/spike_hub.,def v spef sdc gds))

endif
