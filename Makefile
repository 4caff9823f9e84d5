SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/accounting.mk
include tools/equiv.mk
include tools/sim.mk
include flow/flat.mk
include model/model.mk
include eco/eco.mk
include eco/bench.mk
include eco/b1/sources.mk
include eco/b1/eco.mk
include eco/b1/finish.mk
include eco/b1/bench.mk
include flow/handoff.mk
include flow/spares.mk

# the model checker comes from a Debian package
$(MODEL_RUNS): | model-checker

model-checker:
	command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y --no-install-recommends rumur)

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= $(shell nproc)
LEVELS = core_slice spike_hub
CI_OUT = build/ci

.PHONY: help ci lock bench early early-core_slice early-spike_hub check-core_slice-placed check-core_slice-spare-fault scan-core_slice-placed threshold-core_slice-placed threshold-core_slice-fault mesh-pair signoff signoff-own-checks threshold-final model model-checker

help:
	@echo "make ci        checks run on every change (see README)"
	@echo "make bench     benches, coverage and mutants of both levels"
	@echo "make early     constraints of both levels on the placed or synthesized design"
	@echo "make signoff   every level from RTL to GDS and the whole sign-off"
	@echo "make model     protocol models (outside CI)"

lock:
	$(SIGNOFF) lock

# benches with coverage and mutants, one level at a time
bench:
	mkdir -p $(CI_OUT)
	set -o pipefail; for level in $(LEVELS); do \
		$(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$$level 2>&1 | tee $(CI_OUT)/$$level.log || exit 1; \
	done

# the partition's flow checks run with its global placement; the floorplan
# and scan targets are held on the same database
check-core_slice-placed: global-place-core_slice
	DEF_FILE=$(CORE_SLICE_BUILD)/global_placed.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

# constraints of the placed partition, and of the top synthesized against the
# placed partition's views
CI_VIEWS = $(CORE_SLICE_BUILD)/abstract_placed

early: early-core_slice early-spike_hub

early-core_slice: global-place-core_slice
	mkdir -p $(CI_OUT)
	set -o pipefail; $(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/core_slice.toml --early $(CORE_SLICE_BUILD)/global_placed.def 2>&1 | tee $(CI_OUT)/core_slice.early.log

early-spike_hub: abstract-placed-core_slice
	$(MAKE) --no-print-directory $(SPIKE_HUB_BUILD)/synth/spike_hub.v CORE_SLICE_VIEWS=$(CI_VIEWS)
	mkdir -p $(CI_OUT)
	set -o pipefail; $(SIGNOFF) run -j $(SIGNOFF_THREADS) signoff/spike_hub.toml --early $(SPIKE_HUB_BUILD)/synth/spike_hub.v -D core_slice_views=$(CI_VIEWS) 2>&1 | tee $(CI_OUT)/spike_hub.early.log

# scan shift through the chains as stitched at global placement
scan-core_slice-placed: global-place-core_slice
	$(MAKE) --no-print-directory scan-core_slice CORE_SLICE_SCAN_ODB=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory scan-core_slice-spare-fault CORE_SLICE_SCAN_NETLIST=$(SCAN_BUILD)/netlists/core_slice.v

# every level from RTL to GDS, the whole sign-off of each, then the project's
# own checks on the final layouts; the partition comes first, since the top
# reads its abstract, views and sign-off report. Stepping B0 follows, made
# from the base layouts, then stepping B1, made from B0's. From the top on,
# every step runs even where one before it failed, and a step that fails is
# listed in build/signoff/failed.
# No line holds both a sign-off run and $(MAKE), so make -n runs nothing.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FAILED = build/signoff/failed
SIGNOFF_ARGS ?=
# each sign-off run leaves a provenance record of its folder under the run
# name that RUN=NAME gives, the name of the run's record in runs/
signoff_provenance = $(call provenance,build/signoff/$(1),build/signoff/$(1),signoff $(1))
signoff_step = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_ARGS) --out build/signoff/$(1) 2>&1 | tee build/signoff/$(1).log \
	|| echo "sign-off $(1)" >> $(SIGNOFF_FAILED); $(call signoff_provenance,$(1)) || echo "provenance $(1)" >> $(SIGNOFF_FAILED)

signoff:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory abstract-core_slice
	set -o pipefail; $(SIGNOFF) run signoff/core_slice.toml $(SIGNOFF_ARGS) --out build/signoff/core_slice 2>&1 | tee build/signoff/core_slice.log \
		&& $(call signoff_provenance,core_slice)
	$(MAKE) --no-print-directory final-spike_hub
	set -o pipefail; $(call signoff_step,spike_hub)
	$(MAKE) --no-print-directory -k signoff-own-checks || echo "own checks" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory final-spike_hub-b0 || echo "layout b0" >> $(SIGNOFF_FAILED)
	set -o pipefail; $(call signoff_step,core_slice-b0)
	set -o pipefail; $(call signoff_step,spike_hub-b0)
	$(MAKE) --no-print-directory -k signoff-own-checks-b0 || echo "own checks b0" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory final-spike_hub-b1 || echo "layout b1" >> $(SIGNOFF_FAILED)
	set -o pipefail; $(call signoff_step,core_slice-b1)
	set -o pipefail; $(call signoff_step,spike_hub-b1)
	$(MAKE) --no-print-directory -k signoff-own-checks-b1 || echo "own checks b1" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory spare-inventory || echo "spare inventory" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

signoff-own-checks: scan-core_slice scan-spike_hub xprop flat-timing clock-skew boundary check-core_slice check-spike_hub threshold-final

threshold-final:
	$(call threshold_check,$(CORE_SLICE_BUILD)/final/core_slice.def)
	DEF_FILE=$(SPIKE_HUB_BUILD)/final/spike_hub.def LEF_FILES="$(SPIKE_HUB_LEFS)" $(OPENROAD) -no_splash -exit flow/check_threshold.tcl

# slvt share of the placed partition, and the check seen failing on a copy
# whose cells are all swapped to slvt
threshold_check = DEF_FILE=$(1) LEF_FILES="$(CORE_SLICE_LEFS)" $(OPENROAD) -no_splash -exit flow/check_threshold.tcl

threshold-core_slice-placed: global-place-core_slice
	$(call threshold_check,$(CORE_SLICE_BUILD)/global_placed.def)

threshold-core_slice-fault: global-place-core_slice
	sed -E 's/(_ASAP7_75t_)(R|L) /\1SL /' $(CORE_SLICE_BUILD)/global_placed.def > $(CORE_SLICE_BUILD)/all_slvt.def
	if $(call threshold_check,$(CORE_SLICE_BUILD)/all_slvt.def); then echo "slvt check passed a design of slvt cells alone"; exit 1; fi

# the spare flops' check seen failing on two copies: one whose west tag group
# has its tie net renamed, as if a change had taken its flop without putting
# it on a chain, and one whose untaken west flop has its SE off the tie net
check-core_slice-spare-fault: global-place-core_slice
	sed 's/spare_tag_west_low/spare_tag_west_open/' $(CORE_SLICE_BUILD)/global_placed.def > $(CORE_SLICE_BUILD)/spare_fault.def
	! cmp -s $(CORE_SLICE_BUILD)/global_placed.def $(CORE_SLICE_BUILD)/spare_fault.def
	if DEF_FILE=$(CORE_SLICE_BUILD)/spare_fault.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(CORE_SLICE_BUILD)/spare_fault.txt 2>&1; then \
		echo "the floorplan check passed a taken spare flop on no chain"; exit 1; fi
	grep '^FAIL: every scan flop lies on a chain (1 outside)' $(CORE_SLICE_BUILD)/spare_fault.txt
	sed 's/ ( spare_tag_west_flop_0 SE )//' $(CORE_SLICE_BUILD)/global_placed.def > $(CORE_SLICE_BUILD)/spare_fault_se.def
	! cmp -s $(CORE_SLICE_BUILD)/global_placed.def $(CORE_SLICE_BUILD)/spare_fault_se.def
	if DEF_FILE=$(CORE_SLICE_BUILD)/spare_fault_se.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(CORE_SLICE_BUILD)/spare_fault_se.txt 2>&1; then \
		echo "the floorplan check passed an untaken spare flop with an open scan enable"; exit 1; fi
	grep '^FAIL: 12 untaken spare flops off the chains with tied inputs, 0 taken by a change and traced as scan flops spare_tag_west_flop_0/SE' \
		$(CORE_SLICE_BUILD)/spare_fault_se.txt

# the same checks on stepping B0, with its layouts, netlists and sources, each
# into a folder of its own so that the base results stay
B0_CHECKS = build/b0/checks
B0_SCAN_BUILD = $(TESTS_BUILD)/scan-b0
B0_HUB_SOURCE_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/spike_hub-b0.json"))["files"])')

.PHONY: signoff-own-checks-b0 scan-core_slice-b0 scan-spike_hub-b0 xprop-b0 check-core_slice-b0 threshold-final-b0

signoff-own-checks-b0: scan-core_slice-b0 scan-spike_hub-b0 xprop-b0 flat-timing-b0 clock-skew-b0 boundary-b0 check-core_slice-b0 \
	threshold-final-b0

scan-core_slice-b0:
	$(MAKE) --no-print-directory scan-core_slice SCAN_BUILD=$(B0_SCAN_BUILD) CORE_SLICE_SCAN_NETLIST=$(B0_FINAL)/core_slice.v

scan-spike_hub-b0:
	$(MAKE) --no-print-directory scan-spike_hub SCAN_BUILD=$(B0_SCAN_BUILD) CORE_SLICE_SCAN_NETLIST=$(B0_FINAL)/core_slice.v \
		SPIKE_HUB_SCAN_NETLIST=$(SPIKE_HUB_B0_FINAL)/spike_hub.v

xprop-b0: $(B0_SOURCES)/stamp
	$(MAKE) --no-print-directory xprop XPROP_BUILD=$(TESTS_BUILD)/xprop-b0 \
		CORE_SLICE_SOURCES="$(B0_SOURCE_FILES)" SPIKE_HUB_SOURCES="$(B0_HUB_SOURCE_FILES)"

# the B0 partition exists only as routed. The floorplan check counts fill
# cells into the utilization and stops at the first routed signal net, so it
# reads a copy of the final DEF without fill cells and signal wiring, and the
# layers of that wiring are checked on the DEF itself.
placed_copy = awk 'NR == FNR { if (/^COMPONENTS /) inside = 1; else if (/^END COMPONENTS/) inside = 0; \
		else if (inside && $$1 == "-" && $$3 ~ /^(DECAP|FILLER)/) fills++; next } \
	/^COMPONENTS / { print "COMPONENTS", $$2 - fills, ";"; section = "components"; next } \
	/^NETS / { section = "nets" } \
	/^END (COMPONENTS|NETS)/ { section = "" } \
	section == "components" && $$1 == "-" && $$3 ~ /^(DECAP|FILLER)/ { next } \
	section == "nets" && ($$1 == "NEW" || ($$1 == "+" && $$2 == "ROUTED")) { if ($$NF == ";") print "      ;"; next } \
	{ print }' $(1) $(1) > $(2)

check-core_slice-b0:
	mkdir -p $(B0_CHECKS)
	$(call placed_copy,$(B0_FINAL)/core_slice.def,$(B0_CHECKS)/core_slice_cells.def)
	set -o pipefail; DEF_FILE=$(B0_CHECKS)/core_slice_cells.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(B0_CHECKS)/check_core_slice.txt
	sed -n '/^NETS /,/^END NETS/p' $(B0_FINAL)/core_slice.def > $(B0_CHECKS)/core_slice_nets.def
	test -s $(B0_CHECKS)/core_slice_nets.def
	if grep -E '^ *(\+ ROUTED|NEW) M[6-9] |VIA(56|67|78|89)' $(B0_CHECKS)/core_slice_nets.def | head -5 | grep .; then \
		echo "FAIL: signal wiring above M5 in $(B0_FINAL)/core_slice.def"; exit 1; fi
	@echo "pass: signal wiring of $(B0_FINAL)/core_slice.def up to M5"

threshold-final-b0:
	mkdir -p $(B0_CHECKS)
	set -o pipefail; $(call threshold_check,$(B0_FINAL)/core_slice.def) 2>&1 | tee $(B0_CHECKS)/threshold_core_slice.txt
	set -o pipefail; DEF_FILE=$(SPIKE_HUB_B0_FINAL)/spike_hub.def \
		LEF_FILES="$(filter-out %/core_slice.lef,$(SPIKE_HUB_LEFS)) $(B0_ABSTRACT)/core_slice.lef" \
		$(OPENROAD) -no_splash -exit flow/check_threshold.tcl 2>&1 | tee $(B0_CHECKS)/threshold_spike_hub.txt

# make starts the goals in this order as jobs come free: the three bench
# steps, which take longest, then the short ones, then those that wait for the
# shared work below, early first as the longest of them
CI_STEPS = bench-b0 bench-b1 bench equiv-spike_hub mesh-pair xprop xprop-core_slice-fault lock bench-b1-fault \
	early equiv-core_slice equiv-core_slice-fault scan-core_slice-placed check-core_slice-placed \
	threshold-core_slice-placed threshold-core_slice-fault check-core_slice-spare-fault

# CI runs the steps side by side, each in a make of its own with its own log
# in build/ci/steps. Every tool is given CI_THREADS threads, so the CI_JOBS
# jobs take 2 x 7 = 14 of the machine's 15 cores. Two wide jobs finish sooner
# than more narrow ones, because the sign-off runs of the bench steps speed up
# with every thread they are given.
CI_JOBS ?= 2
CI_THREADS ?= 7
CI_SETTINGS = TOOL_THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) EQUIV_THREADS=$(CI_THREADS) \
	SIGNOFF_THREADS=$(CI_THREADS)
CI_LOGS = $(CI_OUT)/steps

# the partition's global placement and the reference of its equivalence
# checks are read by several steps. They are made once, ahead of those steps,
# which then take them as made (make -o), so that no two steps rebuild them at
# the same time.
CI_SHARED = global-place-core_slice $(CORE_SLICE_EQUIV)/in/reference.v
CI_PLACED_STEPS = early equiv-core_slice equiv-core_slice-fault scan-core_slice-placed check-core_slice-placed \
	threshold-core_slice-placed threshold-core_slice-fault

# the patched sources of B0 and B1 are read by every stepping bench step, and
# B1's copy starts from B0's, so they are made once ahead of those steps and
# taken as made, like the shared work
CI_SOURCES = $(B0_SOURCES)/stamp $(B1_SOURCES)/stamp
CI_SOURCE_STEPS = bench-b0 bench-b1 bench-b1-fault

.PHONY: ci-shared ci-sources $(addprefix ci-,$(CI_STEPS))

$(addprefix ci-,$(CI_PLACED_STEPS)): ci-shared
$(addprefix ci-,$(CI_SOURCE_STEPS)): ci-sources

# $(call ci_step,NAME,TARGETS,OPTIONS) makes TARGETS with their output in
# NAME.log and leaves the exit and the times in NAME.status. Within a step
# the targets are made one at a time, as the flow's stages do not declare
# every file they write and race under -j.
ci_step = start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j 1 -S $(3) $(2) > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
	echo "$$status $$start $$(date +%s)" > $(CI_LOGS)/$(1).status

# a failed step shows the end of its log
ci_report = read status start end < $(CI_LOGS)/$(1).status; \
	times="$$((end - start)) s, done at $$((end - $$(cat $(CI_LOGS)/start))) s"; \
	if [ $$status = 0 ]; then echo "ci: $(1) passed in $$times"; touch $(CI_LOGS)/$(1).passed; \
	else echo "ci: $(1) FAILED in $$times, end of $(CI_LOGS)/$(1).log:"; tail -30 $(CI_LOGS)/$(1).log; exit 1; fi

ci-shared:
	+@$(call ci_step,shared,$(CI_SHARED))
	@$(call ci_report,shared)

ci-sources:
	+@$(call ci_step,sources,$(CI_SOURCES))
	@$(call ci_report,sources)

$(addprefix ci-,$(CI_STEPS)): ci-%:
	+@$(call ci_step,$*,$*,$(addprefix -o ,$(CI_SHARED) $(CI_SOURCES)))
	@$(call ci_report,$*)

# every step must pass; the last line counts them for the CI log
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/start
	+@$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(CI_SETTINGS) $(addprefix ci-,$(CI_STEPS)) || true
	@failed=0; list=""; for step in $(CI_STEPS); do \
		if [ -f $(CI_LOGS)/$$step.passed ]; then continue; fi; \
		failed=$$((failed + 1)); list="$$list $$step"; \
		if [ ! -f $(CI_LOGS)/$$step.status ]; then list="$$list (not run)"; fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_LOGS)/start) )) s in all, logs in $(CI_LOGS)"; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$list"; fi; \
	echo "ci: $$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
