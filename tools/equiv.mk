EQUIV_MK := $(lastword $(MAKEFILE_LIST))

ifndef CORE_SLICE_FLOW
include $(dir $(EQUIV_MK))../flow/flow.mk
endif

EQUIV_THREADS = 4
EQUIV_BUDGET_S = 900
EQUIV_BUILD = build/equiv
EQUIV_REF = $(SYNTH_EXE) ref --threads $(EQUIV_THREADS)

equiv_space := $(subst x, ,x)
equiv_comma := ,
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))

# the checker refuses a path through a symbolic link and an input in its own
# folder, so it runs in the resolved FOLDER and reads everything from FOLDER/in

# job file: $(call equiv_job,FOLDER,TOP,CLOCKS,CONSTANTS,LIBERTY,MORE_LINES)
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: [$(call equiv_list,$(abspath $(5)))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(call equiv_list,$(3))]" \
	$(if $(strip $(4)),"constants: {$(4)}") \
	"hints: ['in/stages']" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_BUDGET_S)" \
	"report_json: 'report.json'" \
	"log_file: 'log.txt'" \
	$(6) > $(1)/in/job.yaml

# check: $(call equiv_run,FOLDER,EXIT), which fails unless the checker ends with EXIT
equiv_run = folder=$$(realpath -e $(1)) && cd "$$folder" && start=$$(date +%s) && status=0 && \
	{ $(EQUIV) in/job.yaml > run.txt 2>&1 || status=$$?; } && \
	{ grep -h 'Verdict:' run.txt || tail -20 run.txt; } && \
	echo "equivalence in $(1): exit $$status after $$(( $$(date +%s) - start )) s, exit $(2) expected" && \
	test $$status -eq $(2)

.PHONY: equiv-core_slice equiv-core_slice-fault equiv-spike_hub

# partition after global placement
CORE_SLICE_EQUIV = $(CORE_SLICE_BUILD)/equiv
CORE_SLICE_EQUIV_FAULT = $(CORE_SLICE_BUILD)/equiv_fault
CORE_SLICE_EQUIV_CONSTANTS = scan_en: 0

# the stitched chains drive scan_out, which the RTL ties low
$(CORE_SLICE_EQUIV)/in/reference.v: $(CORE_SLICE_SOURCES) designs/core_slice.json $(EQUIV_MK)
	mkdir -p $(@D)
	$(EQUIV_REF) --top core_slice $(addprefix --lib ,$(CORE_SLICE_SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(CORE_SLICE_SOURCES) > $(@D)/reference.txt 2>&1 \
		|| (cat $(@D)/reference.txt; exit 1)

equiv-core_slice: global-place-core_slice $(CORE_SLICE_EQUIV)/in/reference.v
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(CORE_SLICE_EQUIV)/in/netlist.v \
		DROP_PORTS='scan_out*' $(PNR) flow/write_netlist.tcl > $(CORE_SLICE_EQUIV)/netlist.txt 2>&1 \
		|| (tail -20 $(CORE_SLICE_EQUIV)/netlist.txt; exit 1)
	rm -rf $(CORE_SLICE_EQUIV)/in/stages
	cp -r $(CORE_SLICE_BUILD)/synth/stages $(CORE_SLICE_EQUIV)/in/stages
	$(call equiv_job,$(CORE_SLICE_EQUIV),core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS))
	$(call equiv_run,$(CORE_SLICE_EQUIV),0)

# a copy with one AND gate of the tag compare made an OR gate must come out
# not equivalent, or the check could not see a real fault
equiv-core_slice-fault: global-place-core_slice $(CORE_SLICE_EQUIV)/in/reference.v
	mkdir -p $(CORE_SLICE_EQUIV_FAULT)/in
	ODB_FILE=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(CORE_SLICE_EQUIV_FAULT)/in/netlist.v \
		DROP_PORTS='scan_out*' FAULT_UNIT=u_ingress_filter $(PNR) flow/write_netlist.tcl \
		> $(CORE_SLICE_EQUIV_FAULT)/netlist.txt 2>&1 || (tail -20 $(CORE_SLICE_EQUIV_FAULT)/netlist.txt; exit 1)
	grep -h '^write netlist:' $(CORE_SLICE_EQUIV_FAULT)/netlist.txt
	cp $(CORE_SLICE_EQUIV)/in/reference.v $(CORE_SLICE_EQUIV)/in/reference.v.boxes $(CORE_SLICE_EQUIV_FAULT)/in/
	rm -rf $(CORE_SLICE_EQUIV_FAULT)/in/stages
	cp -r $(CORE_SLICE_BUILD)/synth/stages $(CORE_SLICE_EQUIV_FAULT)/in/stages
	$(call equiv_job,$(CORE_SLICE_EQUIV_FAULT),core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS))
	$(call equiv_run,$(CORE_SLICE_EQUIV_FAULT),1)

# top after synthesis, the partitions as black boxes
SPIKE_HUB_EQUIV_BUILD = $(EQUIV_BUILD)/spike_hub
SPIKE_HUB_EQUIV = $(SPIKE_HUB_EQUIV_BUILD)/equiv
SPIKE_HUB_EQUIV_LIBS = $(filter-out $(CORE_SLICE_VIEWS)/%,$(SPIKE_HUB_SLOW_LIBS))

# a synthesis of its own, since the top flow's needs the partition views;
# SPIKE_HUB_EQUIV_SYNTH=$(SPIKE_HUB_BUILD)/synth checks the top flow's netlist
SPIKE_HUB_EQUIV_SYNTH ?= $(SPIKE_HUB_EQUIV_BUILD)/synth

$(SPIKE_HUB_EQUIV_BUILD)/synth/spike_hub.v: $(SPIKE_HUB_SOURCES) $(SPIKE_HUB_SDC) tools/synth.tcl
	$(call synthesize,spike_hub,$(@D),constraints/spike_hub_flow.sdc,$(SPIKE_HUB_SOURCES),$(SPIKE_HUB_VT),$(FLOW_DONT_USE),core_slice)

$(SPIKE_HUB_EQUIV)/in/reference.v: $(SPIKE_HUB_SOURCES) designs/spike_hub.json $(EQUIV_MK)
	mkdir -p $(@D)
	$(EQUIV_REF) --top spike_hub $(addprefix --lib ,$(SPIKE_HUB_EQUIV_LIBS)) --blackbox core_slice \
		--findings $(@D)/findings.txt -o $@ $(SPIKE_HUB_SOURCES) > $(@D)/reference.txt 2>&1 \
		|| (cat $(@D)/reference.txt; exit 1)

# two clocks, so the control rule is off and the crossings go unchecked here
equiv-spike_hub: $(SPIKE_HUB_EQUIV_SYNTH)/spike_hub.v $(SPIKE_HUB_EQUIV)/in/reference.v
	cp $(SPIKE_HUB_EQUIV_SYNTH)/spike_hub.v $(SPIKE_HUB_EQUIV)/in/netlist.v
	rm -rf $(SPIKE_HUB_EQUIV)/in/stages
	cp -r $(SPIKE_HUB_EQUIV_SYNTH)/stages $(SPIKE_HUB_EQUIV)/in/stages
	$(call equiv_job,$(SPIKE_HUB_EQUIV),spike_hub,spike_clk fabric_clk,,$(SPIKE_HUB_EQUIV_LIBS),"control_rule: off")
	$(call equiv_run,$(SPIKE_HUB_EQUIV),0)

# stepping B0: the ECO's netlist against the patched RTL, a damaged copy of it,
# and the routed base against the frozen RTL, all from the routed databases
ifndef ECO_MK
include $(dir $(EQUIV_MK))../eco/eco.mk
endif

.PHONY: equiv-core_slice-b0 equiv-core_slice-b0-fault equiv-core_slice-base-routed

B0_EQUIV = $(B0_BUILD)/equiv

$(B0_EQUIV)/b0/in/reference.v: $(B0_SOURCES)/stamp $(B0_DESIGN) $(EQUIV_MK)
	mkdir -p $(@D)
	$(EQUIV_REF) --top core_slice $(addprefix --lib ,$(CORE_SLICE_SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(B0_SOURCE_FILES) > $(@D)/reference.txt 2>&1 \
		|| (cat $(@D)/reference.txt; exit 1)

$(B0_EQUIV)/base/in/reference.v: $(CORE_SLICE_SOURCES) designs/core_slice.json $(EQUIV_MK)
	mkdir -p $(@D)
	$(EQUIV_REF) --top core_slice $(addprefix --lib ,$(CORE_SLICE_SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(CORE_SLICE_SOURCES) > $(@D)/reference.txt 2>&1 \
		|| (cat $(@D)/reference.txt; exit 1)

# netlist of a database without the scan outputs: $(call b0_equiv_netlist,ODB,FOLDER[,MORE])
b0_equiv_netlist = mkdir -p $(2)/in && ODB_FILE=$(1) NETLIST_FILE=$(2)/in/netlist.v DROP_PORTS='scan_out*' $(3) \
	$(PNR) flow/write_netlist.tcl > $(2)/netlist.txt 2>&1 || (tail -20 $(2)/netlist.txt; exit 1)

equiv-core_slice-b0: $(B0_FINAL)/core_slice.def $(B0_EQUIV)/b0/in/reference.v
	$(call b0_equiv_netlist,$(B0_RESULTS)/6_final.odb,$(B0_EQUIV)/b0)
	rm -rf $(B0_EQUIV)/b0/in/stages
	cp -r $(B0_SYNTH)/stages $(B0_EQUIV)/b0/in/stages
	$(call equiv_job,$(B0_EQUIV)/b0,core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS))
	$(call equiv_run,$(B0_EQUIV)/b0,0)

# one AND gate of the tag compare made an OR gate must come out not equivalent
equiv-core_slice-b0-fault: $(B0_FINAL)/core_slice.def $(B0_EQUIV)/b0/in/reference.v
	$(call b0_equiv_netlist,$(B0_RESULTS)/6_final.odb,$(B0_EQUIV)/b0_fault,FAULT_UNIT=u_ingress_filter)
	grep -h '^write netlist:' $(B0_EQUIV)/b0_fault/netlist.txt
	cp $(B0_EQUIV)/b0/in/reference.v $(B0_EQUIV)/b0/in/reference.v.boxes $(B0_EQUIV)/b0_fault/in/
	rm -rf $(B0_EQUIV)/b0_fault/in/stages
	cp -r $(B0_SYNTH)/stages $(B0_EQUIV)/b0_fault/in/stages
	$(call equiv_job,$(B0_EQUIV)/b0_fault,core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS))
	$(call equiv_run,$(B0_EQUIV)/b0_fault,1)

# the routed base that the ECO starts from, against the frozen RTL
equiv-core_slice-base-routed: $(B0_EQUIV)/base/in/reference.v
	$(call b0_equiv_netlist,$(ECO_BASE),$(B0_EQUIV)/base)
	rm -rf $(B0_EQUIV)/base/in/stages
	cp -r $(CORE_SLICE_BUILD)/synth/stages $(B0_EQUIV)/base/in/stages
	$(call equiv_job,$(B0_EQUIV)/base,core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS))
	$(call equiv_run,$(B0_EQUIV)/base,0)

# stepping B1: the metal-only ECO's netlist against B1's patched RTL, and a
# damaged copy of it
ifndef B1_ECO_MK
include $(dir $(EQUIV_MK))../eco/b1/eco.mk
endif

.PHONY: equiv-core_slice-b1 equiv-core_slice-b1-fault

B1_EQUIV = $(B1_BUILD)/equiv

# B1's own-cluster flag sits in a spare flop of another name, which the
# checker pairs by behaviour only from a named reset (two cycles); with two
# copies of the flag it found no relation in 900 s
B1_EQUIV_RESET = "reset: {spike_rst_n: 0}" "reset_cycles: 2"

$(B1_EQUIV)/b1/in/reference.v: $(B1_SOURCES)/stamp $(B1_DESIGN) $(EQUIV_MK)
	mkdir -p $(@D)
	$(EQUIV_REF) --top core_slice $(addprefix --lib ,$(CORE_SLICE_SLOW_LIBS)) --remove-port scan_out \
		--findings $(@D)/findings.txt -o $@ $(B1_SOURCE_FILES) > $(@D)/reference.txt 2>&1 \
		|| (cat $(@D)/reference.txt; exit 1)

equiv-core_slice-b1: $(B1_FINAL)/core_slice.def $(B1_EQUIV)/b1/in/reference.v $(B1_SYNTH)/core_slice.v
	$(call b0_equiv_netlist,$(B1_RESULTS)/6_final.odb,$(B1_EQUIV)/b1)
	rm -rf $(B1_EQUIV)/b1/in/stages
	cp -r $(B1_SYNTH)/stages $(B1_EQUIV)/b1/in/stages
	$(call equiv_job,$(B1_EQUIV)/b1,core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS),$(B1_EQUIV_RESET))
	$(call equiv_run,$(B1_EQUIV)/b1,0)

equiv-core_slice-b1-fault: $(B1_FINAL)/core_slice.def $(B1_EQUIV)/b1/in/reference.v $(B1_SYNTH)/core_slice.v
	$(call b0_equiv_netlist,$(B1_RESULTS)/6_final.odb,$(B1_EQUIV)/b1_fault,FAULT_UNIT=u_ingress_filter)
	grep -h '^write netlist:' $(B1_EQUIV)/b1_fault/netlist.txt
	cp $(B1_EQUIV)/b1/in/reference.v $(B1_EQUIV)/b1/in/reference.v.boxes $(B1_EQUIV)/b1_fault/in/
	rm -rf $(B1_EQUIV)/b1_fault/in/stages
	cp -r $(B1_SYNTH)/stages $(B1_EQUIV)/b1_fault/in/stages
	$(call equiv_job,$(B1_EQUIV)/b1_fault,core_slice,spike_clk,$(CORE_SLICE_EQUIV_CONSTANTS),$(CORE_SLICE_SLOW_LIBS),$(B1_EQUIV_RESET))
	$(call equiv_run,$(B1_EQUIV)/b1_fault,1)
