ACCOUNTING_SIGNOFF ?= build/signoff/spike_hub
ACCOUNTING_BUILD = $(SPIKE_HUB_BUILD)/accounting
ACCOUNTING_STAGES = floorplan:2_floorplan placement:3_place clock_tree:4_cts global_route:5_1_grt routed:6_final
ACCOUNTING_DATABASES = $(foreach stage,$(ACCOUNTING_STAGES),$(SPIKE_HUB_RESULTS)/$(lastword $(subst :, ,$(stage))).odb)

.PHONY: cell-accounting

# the top's placed cells by origin at each stage, and its sign-off power by
# the same classes
cell-accounting:
	@for file in $(SPIKE_HUB_RESULTS)/1_synth.odb $(ACCOUNTING_DATABASES) $(ACCOUNTING_SIGNOFF)/power/instances.tsv; do \
		test -s $$file || { echo "FAIL: $$file is missing"; exit 1; }; done
	@mkdir -p $(ACCOUNTING_BUILD)
	@for stage in $(ACCOUNTING_STAGES); do \
		name=$${stage%%:*}; database=$${stage#*:}; rm -f $(ACCOUNTING_BUILD)/$$name.tsv; \
		SYNTH_ODB_FILE=$(SPIKE_HUB_RESULTS)/1_synth.odb ODB_FILE=$(SPIKE_HUB_RESULTS)/$$database.odb \
		REPORT_FILE=$(ACCOUNTING_BUILD)/$$name.tsv $(PNR) flow/cell_accounting.tcl > $(ACCOUNTING_BUILD)/$$name.log 2>&1 \
			|| { tail -5 $(ACCOUNTING_BUILD)/$$name.log; echo "FAIL: cell accounting of $$database.odb"; exit 1; }; \
	done
	@python3 flow/cell_accounting.py --power $(ACCOUNTING_SIGNOFF)/power/instances.tsv \
		--signoff-report $(ACCOUNTING_SIGNOFF)/report.json \
		$(foreach stage,$(ACCOUNTING_STAGES),$(firstword $(subst :, ,$(stage)))=$(ACCOUNTING_BUILD)/$(firstword $(subst :, ,$(stage))).tsv) \
		> $(ACCOUNTING_BUILD)/report.txt || { cat $(ACCOUNTING_BUILD)/report.txt; exit 1; }
	@cat $(ACCOUNTING_BUILD)/report.txt
