SIM_MK := $(lastword $(MAKEFILE_LIST))

ifndef CORE_SLICE_FLOW
include $(dir $(SIM_MK))../flow/flow.mk
endif

SIM_THREADS = 4
SIM_SEED ?= 1
SIM_TIMEOUT_S = 120
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(SIM) --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps

TESTS_BUILD = build/tests

.PHONY: scan-core_slice scan-core_slice-fault scan-core_slice-spare-fault scan-spike_hub xprop xprop-core_slice xprop-spike_hub \
	xprop-core_slice-fault mesh-pair

# simulation: $(call sim_run,FOLDER,TOP,MORE_OPTIONS), which leaves the exit in FOLDER/run.status
sim_run = start=$$(date +%s); status=0; \
	$(SIM_RUN) -nospecify -f $(1)/files.f $(3) --top $(2) > $(1)/run.log 2>&1 || status=$$?; \
	echo $$status > $(1)/run.status; cat $(1)/run.log; \
	echo "$(2) in $(1): exit $$status after $$(( $$(date +%s) - start )) s"

# scan shift on the gate netlists with the kit's cell models, from X

SCAN_BUILD = $(TESTS_BUILD)/scan
SCAN_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v

# final netlists by default; CORE_SLICE_SCAN_ODB=FILE or SPIKE_HUB_SCAN_ODB=FILE
# takes the netlist of an earlier stage instead
CORE_SLICE_SCAN_NETLIST ?= $(CORE_SLICE_BUILD)/final/core_slice.v
SPIKE_HUB_SCAN_NETLIST ?= $(firstword $(wildcard $(SPIKE_HUB_BUILD)/final/spike_hub.v $(SPIKE_HUB_RESULTS)/6_final.v) \
	$(SPIKE_HUB_BUILD)/final/spike_hub.v)
ifdef CORE_SLICE_SCAN_ODB
CORE_SLICE_SCAN_NETLIST := $(SCAN_BUILD)/netlists/core_slice.v
endif
ifdef SPIKE_HUB_SCAN_ODB
SPIKE_HUB_SCAN_NETLIST := $(SCAN_BUILD)/netlists/spike_hub.v
endif

# $(call scan_netlist,ODB,NETLIST) when ODB is given
scan_netlist = $(if $(1),mkdir -p $(dir $(2)) && ODB_FILE=$(1) NETLIST_FILE=$(2) $(PNR) flow/write_netlist.tcl \
	> $(2).txt 2>&1 || (tail -20 $(2).txt; exit 1))

# chain table and wrappers of the other thresholds: $(call scan_prepare,FOLDER,TOP,NETLISTS)
scan_prepare = for netlist in $(3); do test -f $$netlist || { echo "scan: no netlist $$netlist"; exit 1; }; done; \
	mkdir -p $(1) && rm -f $(1)/scan_chains.svh $(1)/chains.txt $(1)/run.status $(1)/run.log && \
	{ python3 tests/scan_chains.py --top $(2) --include $(1)/scan_chains.svh --table $(1)/chains.txt \
		--order $(1)/order.txt $(3) > $(1)/trace.txt 2>&1; echo $$? > $(1)/trace.status; cat $(1)/trace.txt; } && \
	test -s $(1)/scan_chains.svh && \
	python3 tests/cell_aliases.py --models $(SCAN_CELL_MODELS) --output $(1)/cell_aliases.v $(3) && \
	printf '%s\n' $(SCAN_CELL_MODELS) $(1)/cell_aliases.v sim/fakeram_256x64.v $(3) tests/scan_shift_tb.sv > $(1)/files.f

# passes when every chain traced and every chain returned its pattern
scan_pass = chains=$$(grep -c '^[0-9]' $(1)/chains.txt) && \
	test "$$(cat $(1)/trace.status)" = 0 && test "$$(cat $(1)/run.status)" = 0 && \
	grep -qx "chains: $$chains passed, 0 failed" $(1)/run.log

scan-core_slice:
	$(call scan_netlist,$(CORE_SLICE_SCAN_ODB),$(CORE_SLICE_SCAN_NETLIST))
	@$(call scan_prepare,$(SCAN_BUILD)/core_slice,core_slice,$(CORE_SLICE_SCAN_NETLIST))
	$(call sim_run,$(SCAN_BUILD)/core_slice,scan_shift_tb,-I $(SCAN_BUILD)/core_slice)
	$(call scan_pass,$(SCAN_BUILD)/core_slice)

# a copy whose middle flop of chain 1 takes SI from its own D net must fail
# on chain 1 alone, in the simulation as well as in the trace
SCAN_FAULT = $(SCAN_BUILD)/core_slice_fault

scan-core_slice-fault: scan-core_slice
	mkdir -p $(SCAN_FAULT)
	python3 tests/scan_damage.py --order $(SCAN_BUILD)/core_slice/order.txt --chain 1 \
		--output $(SCAN_FAULT)/core_slice.v $(CORE_SLICE_SCAN_NETLIST)
	@$(call scan_prepare,$(SCAN_FAULT),core_slice,$(SCAN_FAULT)/core_slice.v)
	$(call sim_run,$(SCAN_FAULT),scan_shift_tb,-I $(SCAN_FAULT))
	grep -q '^1 [0-9]* [0-9]* [01] broken$$' $(SCAN_FAULT)/chains.txt
	test "$$(cat $(SCAN_FAULT)/run.status)" = 1
	grep -q '^chain 1: .*: fail$$' $(SCAN_FAULT)/run.log
	grep -qx 'chains: 3 passed, 1 failed' $(SCAN_FAULT)/run.log
	@echo "scan-core_slice-fault: chain 1 failed as it must"

# a copy whose west tag spare flop has its D taken off the tie net, as a
# change takes it, but stays off the chains: the trace must miss it
SCAN_SPARE_FAULT = $(SCAN_BUILD)/core_slice_spare_fault

scan-core_slice-spare-fault:
	test -f $(CORE_SLICE_SCAN_NETLIST)
	mkdir -p $(SCAN_SPARE_FAULT)
	sed '/ spare_tag_west_flop_0 (/,/;/ s/\.D(spare_tag_west_low)/.D(spare_tag_west_open)/' \
		$(CORE_SLICE_SCAN_NETLIST) > $(SCAN_SPARE_FAULT)/core_slice.v
	! cmp -s $(CORE_SLICE_SCAN_NETLIST) $(SCAN_SPARE_FAULT)/core_slice.v
	if python3 tests/scan_chains.py --top core_slice --include $(SCAN_SPARE_FAULT)/scan_chains.svh \
		--table $(SCAN_SPARE_FAULT)/chains.txt $(SCAN_SPARE_FAULT)/core_slice.v > $(SCAN_SPARE_FAULT)/trace.txt 2>&1; then \
		echo "the chain trace passed a taken spare flop on no chain"; exit 1; fi
	grep -x 'scan chains: 1 scan flops on no chain, first spare_tag_west_flop_0' $(SCAN_SPARE_FAULT)/trace.txt

# the top with every partition's own netlist
scan-spike_hub:
	$(call scan_netlist,$(CORE_SLICE_SCAN_ODB),$(CORE_SLICE_SCAN_NETLIST))
	$(call scan_netlist,$(SPIKE_HUB_SCAN_ODB),$(SPIKE_HUB_SCAN_NETLIST))
	@$(call scan_prepare,$(SCAN_BUILD)/spike_hub,spike_hub,$(SPIKE_HUB_SCAN_NETLIST) $(CORE_SLICE_SCAN_NETLIST))
	$(call sim_run,$(SCAN_BUILD)/spike_hub,scan_shift_tb,-I $(SCAN_BUILD)/spike_hub +define+SPIKE_HUB)
	$(call scan_pass,$(SCAN_BUILD)/spike_hub)

# four-state reset and idle on the RTL, with nothing initialised in the design

XPROP_BUILD = $(TESTS_BUILD)/xprop
XPROP_MODELS = sim/fakeram_256x64.v $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)

# $(call xprop_files,FOLDER,SOURCES)
xprop_files = mkdir -p $(1) && rm -f $(1)/run.status $(1)/run.log && \
	printf '%s\n' $(2) $(XPROP_MODELS) tests/xprop_tb.sv > $(1)/files.f
xprop_pass = test "$$(cat $(1)/run.status)" = 0 && grep -q '^xprop: .* 0 outputs with X, 0 samples with X$$' $(1)/run.log

xprop: xprop-core_slice xprop-spike_hub

xprop-core_slice:
	$(call xprop_files,$(XPROP_BUILD)/core_slice,$(CORE_SLICE_SOURCES))
	$(call sim_run,$(XPROP_BUILD)/core_slice,xprop_tb,)
	$(call xprop_pass,$(XPROP_BUILD)/core_slice)

xprop-spike_hub:
	$(call xprop_files,$(XPROP_BUILD)/spike_hub,$(SPIKE_HUB_SOURCES))
	$(call sim_run,$(XPROP_BUILD)/spike_hub,xprop_tb,+define+SPIKE_HUB)
	$(call xprop_pass,$(XPROP_BUILD)/spike_hub)

# the up port's credit counter without its reset must show an unknown
# up_valid once traffic starts
XPROP_FAULT = $(XPROP_BUILD)/core_slice_fault

xprop-core_slice-fault:
	mkdir -p $(XPROP_FAULT)
	patch -s -o - rtl/up_port.v tests/cases/up_port_no_reset.patch > $(XPROP_FAULT)/up_port.v
	$(call xprop_files,$(XPROP_FAULT),$(patsubst rtl/up_port.v,$(XPROP_FAULT)/up_port.v,$(CORE_SLICE_SOURCES)))
	$(call sim_run,$(XPROP_FAULT),xprop_tb,)
	test "$$(cat $(XPROP_FAULT)/run.status)" = 1
	grep -q '^X on up_valid in cycle' $(XPROP_FAULT)/run.log
	grep -q '^xprop: .* [1-9][0-9]* samples with X$$' $(XPROP_FAULT)/run.log
	@echo "xprop-core_slice-fault: up_valid went unknown as it must"

# two hubs, then a row of four, joined by their mesh links, on the RTL

MESH_PAIR_BUILD = $(TESTS_BUILD)/mesh_pair

mesh-pair:
	mkdir -p $(MESH_PAIR_BUILD) && rm -f $(MESH_PAIR_BUILD)/run.status $(MESH_PAIR_BUILD)/run.log
	printf '%s\n' sim/fakeram_256x64.v $(SPIKE_HUB_SOURCES) tb/ref/hub_model.sv tests/mesh_pair_tb.sv \
		$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(MESH_PAIR_BUILD)/files.f
	$(call sim_run,$(MESH_PAIR_BUILD),mesh_pair_tb,)
	test "$$(cat $(MESH_PAIR_BUILD)/run.status)" = 0 && grep -qx 'mesh pair: PASS' $(MESH_PAIR_BUILD)/run.log
