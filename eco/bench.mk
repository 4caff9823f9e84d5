ifndef BENCH_B0_MK
BENCH_B0_MK := $(lastword $(MAKEFILE_LIST))

ifndef ECO_MK
include $(dir $(BENCH_B0_MK))eco.mk
endif
ifndef SIM_MK
include $(dir $(BENCH_B0_MK))../tools/sim.mk
endif

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= $(shell nproc)
B0_LEVELS = core_slice spike_hub
B0_BENCH_OUT = $(B0_BUILD)/signoff_bench
B0_OWN = build/b0_bench

.PHONY: bench-b0 bench-b0-figures bench-b0-base bench-b0-fault

# the included test files are copied with the sources
$(B0_SOURCES)/stamp: $(wildcard tb/b0/*.svh)

# benches, coverage and mutants of both levels in B0, then the workload
# figures against the base benches
bench-b0: $(B0_SOURCES)/stamp
	mkdir -p $(B0_BENCH_OUT)
	set -o pipefail; for level in $(B0_LEVELS); do \
		$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/$$level-b0.toml --only lock,design,bench,coverage,mutants --out $(B0_BENCH_OUT)/$$level \
			2>&1 | tee $(B0_BENCH_OUT)/$$level.log || exit 1; \
	done
	$(b0_figures)

B0_FIGURES_core_slice = bench_egress_rate bench_filter_rate
B0_FIGURES_spike_hub = bench_mesh_rate bench_mesh_latency

define b0_figures
set -o pipefail; for level in $(B0_LEVELS); do \
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/$$level.toml --only design,bench --out $(B0_BENCH_OUT)/$$level-base \
		2>&1 | tee $(B0_BENCH_OUT)/$$level-base.log || exit 1; \
done
python3 tb/b0/same_figures.py $(B0_BENCH_OUT)/core_slice-base/report.json $(B0_BENCH_OUT)/core_slice/report.json \
	$(addprefix --figure ,$(B0_FIGURES_core_slice))
python3 tb/b0/same_figures.py $(B0_BENCH_OUT)/spike_hub-base/report.json $(B0_BENCH_OUT)/spike_hub/report.json \
	$(addprefix --figure ,$(B0_FIGURES_spike_hub))
endef

# the base benches of both levels beside the B0 runs that bench-b0 left
bench-b0-figures:
	$(b0_figures)

# the B0 tests outside sign-off: $(call b0_files,FOLDER,RTL_DESIGN) lists the
# RTL of one design with the patched bench of the B0 design of its level
b0_files = mkdir -p $(1) && rm -f $(1)/run.status $(1)/run.log && \
	{ echo sim/fakeram_256x64.v; echo tb/cells/ICGx1_ASAP7_75t_R.v; \
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' $(2); \
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"], sep="\n")' \
		$(subst .json,-b0.json,$(subst -b0,,$(2))); } > $(1)/files.f

b0_top_core_slice = core_slice_tb
b0_top_spike_hub = spike_hub_tb

# $(call b0_run,FOLDER,LEVEL,RTL_DESIGN,PLUSARGS)
b0_run = $(call b0_files,$(1),$(3)) && \
	$(call sim_run,$(1),$(b0_top_$(2)),-I $(B0_SOURCES)/tb $(4))
b0_pass = grep -q '^BENCH PASS' $(1)/run.log && ! grep -q 'BENCH FAIL' $(1)/run.log && test "$$(cat $(1)/run.status)" = 0
b0_caught = grep -q 'BENCH FAIL' $(1)/run.log

B0_SLICE_TESTS = wildcard ways wrap wildcard_tables

# the base RTL with the model at base: the wildcard bit is stored and read
# back, and takes no part in the compare
bench-b0-base: $(B0_SOURCES)/stamp
	$(foreach test,$(B0_SLICE_TESTS),$(call b0_run,$(B0_OWN)/base/core_slice_$(test),core_slice,designs/core_slice.json,+test=$(test)) \
		&& $(call b0_pass,$(B0_OWN)/base/core_slice_$(test)) || exit 1;)
	$(call b0_run,$(B0_OWN)/base/spike_hub_wildcard,spike_hub,designs/spike_hub.json,+test=wildcard) \
		&& $(call b0_pass,$(B0_OWN)/base/spike_hub_wildcard)
	@echo "bench-b0-base: the wildcard tests pass on the base RTL with the model at base"

# each B0 check seen failing: the B0 tests on the base RTL, the base model on
# the B0 RTL, the table test on a B0 copy that drops the bit on every write,
# and the figure comparison on a report with a changed figure
B0_FAULT = $(B0_OWN)/fault

bench-b0-fault: $(B0_SOURCES)/stamp
	$(foreach test,$(B0_SLICE_TESTS),$(call b0_run,$(B0_FAULT)/core_slice_$(test),core_slice,designs/core_slice.json,+test=$(test) +revision=b0) \
		&& $(call b0_caught,$(B0_FAULT)/core_slice_$(test)) || exit 1;)
	$(call b0_run,$(B0_FAULT)/spike_hub_wildcard,spike_hub,designs/spike_hub.json,+test=wildcard +revision=b0) \
		&& $(call b0_caught,$(B0_FAULT)/spike_hub_wildcard)
	$(foreach test,wildcard ways wrap,$(call b0_run,$(B0_FAULT)/base_model_$(test),core_slice,designs/core_slice-b0.json,+test=$(test)) \
		&& $(call b0_caught,$(B0_FAULT)/base_model_$(test)) || exit 1;)
	$(call b0_run,$(B0_FAULT)/base_model_spike_hub,spike_hub,designs/spike_hub-b0.json,+test=wildcard) \
		&& $(call b0_caught,$(B0_FAULT)/base_model_spike_hub)
	mkdir -p $(B0_FAULT)/rtl
	sed 's/write_data <= cfg_wdata;/write_data <= cfg_wdata \& ~32'"'"'h4000_0000;/' $(B0_SOURCES)/rtl/table_port.v > $(B0_FAULT)/rtl/table_port.v
	! cmp -s $(B0_SOURCES)/rtl/table_port.v $(B0_FAULT)/rtl/table_port.v
	$(call b0_files,$(B0_FAULT)/dropped_bit,designs/core_slice-b0.json)
	sed -i 's#^$(B0_SOURCES)/rtl/table_port.v$$#$(B0_FAULT)/rtl/table_port.v#' $(B0_FAULT)/dropped_bit/files.f
	grep -qx '$(B0_FAULT)/rtl/table_port.v' $(B0_FAULT)/dropped_bit/files.f
	$(call sim_run,$(B0_FAULT)/dropped_bit,core_slice_tb,-I $(B0_SOURCES)/tb +test=wildcard_tables +revision=b0)
	$(call b0_caught,$(B0_FAULT)/dropped_bit)
	grep -q 'read of subscription word' $(B0_FAULT)/dropped_bit/run.log
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["bench_filter_rate"] = 0.999; \
		json.dump(r, open(sys.argv[2], "w"))' $(B0_BENCH_OUT)/core_slice/report.json $(B0_FAULT)/changed_report.json
	! python3 tb/b0/same_figures.py $(B0_BENCH_OUT)/core_slice-base/report.json $(B0_FAULT)/changed_report.json \
		--figure bench_egress_rate --figure bench_filter_rate
	@echo "bench-b0-fault: every B0 check failed on its bad input, as it must"

endif
