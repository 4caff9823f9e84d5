ifndef BENCH_B1_MK
BENCH_B1_MK := $(lastword $(MAKEFILE_LIST))

ifndef B1_SOURCES_MK
include $(dir $(BENCH_B1_MK))sources.mk
endif
ifndef BENCH_B0_MK
include $(dir $(BENCH_B1_MK))../bench.mk
endif

B1_LEVELS = core_slice spike_hub
B1_BENCH_OUT = $(B1_BUILD)/signoff_bench
B1_OWN = build/b1_bench

.PHONY: bench-b1 bench-b1-figures bench-b1-sim bench-b1-fault

# benches, coverage and mutants of both levels in B1
bench-b1: $(B1_SOURCES)/stamp
	mkdir -p $(B1_BENCH_OUT)
	set -o pipefail; for level in $(B1_LEVELS); do \
		$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/$$level-b1.toml --only lock,design,bench,coverage,mutants --out $(B1_BENCH_OUT)/$$level \
			2>&1 | tee $(B1_BENCH_OUT)/$$level.log || exit 1; \
	done

# the workload figures of the B1 runs that bench-b1 left against the B0 benches
bench-b1-figures:
	set -o pipefail; for level in $(B1_LEVELS); do \
		$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/$$level-b0.toml --only design,bench --out $(B1_BENCH_OUT)/$$level-b0 \
			2>&1 | tee $(B1_BENCH_OUT)/$$level-b0.log || exit 1; \
	done
	python3 tb/b0/same_figures.py $(B1_BENCH_OUT)/core_slice-b0/report.json $(B1_BENCH_OUT)/core_slice/report.json \
		$(addprefix --figure ,$(B0_FIGURES_core_slice))
	python3 tb/b0/same_figures.py $(B1_BENCH_OUT)/spike_hub-b0/report.json $(B1_BENCH_OUT)/spike_hub/report.json \
		$(addprefix --figure ,$(B0_FIGURES_spike_hub))

# the B1 tests outside sign-off: $(call b1_files,FOLDER,RTL_DESIGN) lists the
# RTL of one design with the patched bench of the B1 design of its level
b1_files = mkdir -p $(1) && rm -f $(1)/run.status $(1)/run.log && \
	{ echo sim/fakeram_256x64.v; echo tb/cells/ICGx1_ASAP7_75t_R.v; \
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(2); \
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"], sep="\n")' \
		$(subst .json,-b1.json,$(subst -b1,,$(subst -b0,,$(2)))); } > $(1)/files.f

# $(call b1_run,FOLDER,LEVEL,RTL_DESIGN,PLUSARGS)
b1_run = $(call b1_files,$(1),$(3)) && \
	$(call sim_run,$(1),$(b0_top_$(2)),-I $(B1_SOURCES)/tb $(4))

# partition tests whose outcome differs between B0 and B1
B1_SLICE_TESTS = own_cluster wildcard wrap

# the B1 tests pass at B1 on the B1 RTL, and at B0 on the B0 RTL
bench-b1-sim: $(B1_SOURCES)/stamp
	$(foreach test,$(B1_SLICE_TESTS) ways,$(foreach rev,b0 b1, \
		$(call b1_run,$(B1_OWN)/sim/core_slice_$(test)_$(rev),core_slice,designs/core_slice-$(rev).json,+test=$(test) +revision=$(rev)) \
		&& $(call b0_pass,$(B1_OWN)/sim/core_slice_$(test)_$(rev)) || exit 1;))
	$(foreach rev,b0 b1, \
		$(call b1_run,$(B1_OWN)/sim/spike_hub_own_cluster_$(rev),spike_hub,designs/spike_hub-$(rev).json,+test=own_cluster +revision=$(rev)) \
		&& $(call b0_pass,$(B1_OWN)/sim/spike_hub_own_cluster_$(rev)) || exit 1;)
	@echo "bench-b1-sim: the B1 tests pass on the RTL of each revision with the model at that revision"

# copies of the B1 filter with one fault each in the own-cluster flag and its use
B1_FILTER_FAULTS = own_inverted own_high own_low id0_low id1_low id2_low id3_low \
	id0_high id1_high id2_high id3_high flag_late flag_early stored_field select_inverted
b1_filter_own_inverted = s/== cluster_id;/!= cluster_id;/
b1_filter_own_high = s/probe_own <= lookup_source\[14:11\] == cluster_id;/probe_own <= 1;/
b1_filter_own_low = s/probe_own <= lookup_source\[14:11\] == cluster_id;/probe_own <= 0;/
b1_filter_id0_low = s/== cluster_id;/== (cluster_id \& 14);/
b1_filter_id1_low = s/== cluster_id;/== (cluster_id \& 13);/
b1_filter_id2_low = s/== cluster_id;/== (cluster_id \& 11);/
b1_filter_id3_low = s/== cluster_id;/== (cluster_id \& 7);/
b1_filter_id0_high = s/== cluster_id;/== (cluster_id | 1);/
b1_filter_id1_high = s/== cluster_id;/== (cluster_id | 2);/
b1_filter_id2_high = s/== cluster_id;/== (cluster_id | 4);/
b1_filter_id3_high = s/== cluster_id;/== (cluster_id | 8);/
b1_filter_flag_late = s/probe_own <= lookup_source\[14:11\]/probe_own <= probe_source[14:11]/
b1_filter_flag_early = s/probe_own <= lookup_source\[14:11\]/probe_own <= queue_source[14:11]/
b1_filter_stored_field = s/entry_wildcard ? remote :/entry_wildcard ? entry_cluster != probe_source[14:11] :/
b1_filter_select_inverted = s/entry_wildcard ? remote :/~entry_wildcard ? remote :/

# each B1 check seen failing: the B1 tests on the B0 RTL, the B0 model on the
# B1 RTL, and the own-cluster test on every damaged filter
B1_FAULT = $(B1_OWN)/fault

bench-b1-fault: $(B1_SOURCES)/stamp
	$(foreach test,$(B1_SLICE_TESTS),$(call b1_run,$(B1_FAULT)/core_slice_$(test),core_slice,designs/core_slice-b0.json,+test=$(test) +revision=b1) \
		&& $(call b0_caught,$(B1_FAULT)/core_slice_$(test)) || exit 1;)
	$(call b1_run,$(B1_FAULT)/spike_hub_own_cluster,spike_hub,designs/spike_hub-b0.json,+test=own_cluster +revision=b1) \
		&& $(call b0_caught,$(B1_FAULT)/spike_hub_own_cluster)
	$(foreach test,$(B1_SLICE_TESTS),$(call b1_run,$(B1_FAULT)/b0_model_$(test),core_slice,designs/core_slice-b1.json,+test=$(test) +revision=b0) \
		&& $(call b0_caught,$(B1_FAULT)/b0_model_$(test)) || exit 1;)
	$(call b1_run,$(B1_FAULT)/b0_model_spike_hub,spike_hub,designs/spike_hub-b1.json,+test=own_cluster +revision=b0) \
		&& $(call b0_caught,$(B1_FAULT)/b0_model_spike_hub)
	mkdir -p $(B1_FAULT)/rtl
	$(foreach fault,$(B1_FILTER_FAULTS), \
		sed '$(b1_filter_$(fault))' $(B1_SOURCES)/rtl/ingress_filter.v > $(B1_FAULT)/rtl/$(fault).v \
		&& ! cmp -s $(B1_SOURCES)/rtl/ingress_filter.v $(B1_FAULT)/rtl/$(fault).v \
		&& $(call b1_files,$(B1_FAULT)/filter_$(fault),designs/core_slice-b1.json) \
		&& sed -i 's#^$(B1_SOURCES)/rtl/ingress_filter.v$$#$(B1_FAULT)/rtl/$(fault).v#' $(B1_FAULT)/filter_$(fault)/files.f \
		&& grep -qx '$(B1_FAULT)/rtl/$(fault).v' $(B1_FAULT)/filter_$(fault)/files.f \
		&& $(call sim_run,$(B1_FAULT)/filter_$(fault),core_slice_tb,-I $(B1_SOURCES)/tb +test=own_cluster +revision=b1) \
		&& $(call b0_caught,$(B1_FAULT)/filter_$(fault)) \
		&& grep -q 'axon event [0-9a-f]* not expected\|axon events, the test expects\|events still expected\|axon_valid x' $(B1_FAULT)/filter_$(fault)/run.log || exit 1;)
	@echo "bench-b1-fault: every B1 check failed on its bad input, as it must"

endif
