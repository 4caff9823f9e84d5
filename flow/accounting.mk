ACCOUNTING_SIGNOFF ?= build/signoff/spike_hub
ACCOUNTING_TOP ?= $(SPIKE_HUB_BUILD)
ACCOUNTING_RESULTS = $(ACCOUNTING_TOP)/results/asap7/spike_hub/base
ACCOUNTING_BUILD ?= $(ACCOUNTING_TOP)/accounting
ACCOUNTING_STAGES = floorplan:2_floorplan placement:3_place clock_tree:4_cts global_route:5_1_grt routed:6_final
ACCOUNTING_DATABASES = $(foreach stage,$(ACCOUNTING_STAGES),$(ACCOUNTING_RESULTS)/$(lastword $(subst :, ,$(stage))).odb)
ACCOUNTING_DEF = $(ACCOUNTING_TOP)/final/spike_hub.def
ACCOUNTING_ROUTE_LOG = $(ACCOUNTING_TOP)/logs/asap7/spike_hub/base/5_2_route.log

.PHONY: cell-accounting wire-accounting wire-accounting-fault

# the top's placed cells by origin at each stage, and its sign-off power by
# the same classes
cell-accounting: wire-accounting
	@for file in $(ACCOUNTING_RESULTS)/1_synth.odb $(ACCOUNTING_DATABASES) $(ACCOUNTING_SIGNOFF)/power/instances.tsv; do \
		test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(ACCOUNTING_BUILD)
	@for stage in $(ACCOUNTING_STAGES); do \
		name=$${stage%%:*}; database=$${stage#*:}; rm -f $(ACCOUNTING_BUILD)/$$name.tsv; \
		SYNTH_ODB_FILE=$(ACCOUNTING_RESULTS)/1_synth.odb ODB_FILE=$(ACCOUNTING_RESULTS)/$$database.odb \
		REPORT_FILE=$(ACCOUNTING_BUILD)/$$name.tsv $(PNR) flow/cell_accounting.tcl > $(ACCOUNTING_BUILD)/$$name.log 2>&1 \
			|| { tail -5 $(ACCOUNTING_BUILD)/$$name.log; echo "FAIL: cell accounting of $$database.odb"; exit 1; }; \
	done
	@python3 flow/cell_accounting.py --power $(ACCOUNTING_SIGNOFF)/power/instances.tsv \
		--signoff-report $(ACCOUNTING_SIGNOFF)/report.json \
		$(foreach stage,$(ACCOUNTING_STAGES),$(firstword $(subst :, ,$(stage)))=$(ACCOUNTING_BUILD)/$(firstword $(subst :, ,$(stage))).tsv) \
		> $(ACCOUNTING_BUILD)/report.txt || { cat $(ACCOUNTING_BUILD)/report.txt; exit 1; }
	@cat $(ACCOUNTING_BUILD)/report.txt

# the top's routed wire length by net class: classes from the final database,
# lengths from the final DEF, and the sum checked against the router's total
wire_split = python3 flow/cell_accounting.py --nets $(1) --def $(ACCOUNTING_DEF) --route-log $(ACCOUNTING_ROUTE_LOG)

wire-accounting:
	@for file in $(ACCOUNTING_RESULTS)/6_final.odb $(ACCOUNTING_DEF) $(ACCOUNTING_ROUTE_LOG); do \
		test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(ACCOUNTING_BUILD)
	@ODB_FILE=$(ACCOUNTING_RESULTS)/6_final.odb NET_REPORT_FILE=$(ACCOUNTING_BUILD)/nets.tsv \
		$(PNR) flow/cell_accounting.tcl > $(ACCOUNTING_BUILD)/nets.log 2>&1 \
		|| { tail -5 $(ACCOUNTING_BUILD)/nets.log; echo "FAIL: net accounting of 6_final.odb"; exit 1; }
	@$(call wire_split,$(ACCOUNTING_BUILD)/nets.tsv) > $(ACCOUNTING_BUILD)/wire.txt \
		|| { cat $(ACCOUNTING_BUILD)/wire.txt; exit 1; }
	@cat $(ACCOUNTING_BUILD)/wire.txt

# the longest net left out of the classes must fail the sum
WIRE_FAULT_BUILD = build/accounting/fault
wire-accounting-fault: wire-accounting
	mkdir -p $(WIRE_FAULT_BUILD)
	net=$$(python3 -c 'import sys; sys.path.insert(0, "flow"); import cell_accounting as a; \
		wires = a.def_wires(sys.argv[1])[0]; print(max(wires, key=lambda net: sum(wires[net].values())))' $(ACCOUNTING_DEF)) && \
	awk -F'\t' -v net="$$net" '$$1 != net' $(ACCOUNTING_BUILD)/nets.tsv > $(WIRE_FAULT_BUILD)/nets.tsv
	! cmp -s $(ACCOUNTING_BUILD)/nets.tsv $(WIRE_FAULT_BUILD)/nets.tsv
	if $(call wire_split,$(WIRE_FAULT_BUILD)/nets.tsv) > $(WIRE_FAULT_BUILD)/wire.txt; then \
		echo "the wire split passed with a net left out"; exit 1; fi
	grep '^FAIL: 1 nets of .* have no class' $(WIRE_FAULT_BUILD)/wire.txt
