SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
include tools/sim.mk
include flow/flat.mk
include model/model.mk
include eco/eco.mk
include flow/handoff.mk

# the model checker comes from a Debian package
$(MODEL_RUNS): | model-checker

model-checker:
	command -v $(RUMUR) >/dev/null || (apt-get update && apt-get install -y --no-install-recommends rumur)

SIGNOFF ?= signoff
LEVELS = core_slice spike_hub
CI_OUT = build/ci

.PHONY: help ci lock bench early early-core_slice early-spike_hub check-core_slice-placed scan-core_slice-placed threshold-core_slice-placed threshold-core_slice-fault mesh-pair signoff signoff-own-checks threshold-final model model-checker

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
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$$level 2>&1 | tee $(CI_OUT)/$$level.log || exit 1; \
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
	set -o pipefail; $(SIGNOFF) run signoff/core_slice.toml --early $(CORE_SLICE_BUILD)/global_placed.def 2>&1 | tee $(CI_OUT)/core_slice.early.log

early-spike_hub: abstract-placed-core_slice
	$(MAKE) --no-print-directory $(SPIKE_HUB_BUILD)/synth/spike_hub.v CORE_SLICE_VIEWS=$(CI_VIEWS)
	mkdir -p $(CI_OUT)
	set -o pipefail; $(SIGNOFF) run signoff/spike_hub.toml --early $(SPIKE_HUB_BUILD)/synth/spike_hub.v -D core_slice_views=$(CI_VIEWS) 2>&1 | tee $(CI_OUT)/spike_hub.early.log

# scan shift through the chains as stitched at global placement
scan-core_slice-placed: global-place-core_slice
	$(MAKE) --no-print-directory scan-core_slice CORE_SLICE_SCAN_ODB=$(CORE_SLICE_RESULTS)/3_3_place_gp.odb

# every level from RTL to GDS, the whole sign-off of each, then the project's
# own checks on the final layouts; the partition comes first, since the top
# reads its abstract, views and sign-off report
signoff:
	mkdir -p build/signoff
	$(MAKE) --no-print-directory abstract-core_slice
	set -o pipefail; $(SIGNOFF) run signoff/core_slice.toml --out build/signoff/core_slice 2>&1 | tee build/signoff/core_slice.log
	$(MAKE) --no-print-directory final-spike_hub
	set -o pipefail; status=0; \
	$(SIGNOFF) run signoff/spike_hub.toml --out build/signoff/spike_hub 2>&1 | tee build/signoff/spike_hub.log || status=1; \
	$(MAKE) --no-print-directory -k signoff-own-checks || status=1; \
	exit $$status

signoff-own-checks: scan-core_slice scan-spike_hub xprop flat-timing clock-skew check-core_slice check-spike_hub threshold-final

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

CI_STEPS = lock bench mesh-pair xprop xprop-core_slice-fault check-core_slice-placed scan-core_slice-placed threshold-core_slice-placed threshold-core_slice-fault \
	early equiv-core_slice equiv-core_slice-fault equiv-spike_hub

# every step must pass; the last line counts them for the CI log
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
