ifndef B1_FINISH_MK
B1_FINISH_MK := $(lastword $(MAKEFILE_LIST))

ifndef B1_SOURCES_MK
include $(dir $(B1_FINISH_MK))sources.mk
endif

# the ECO's folders, where eco/b1/eco.mk has not named them already
B1_ECO ?= $(B1_BUILD)/eco
B1_RESULTS ?= $(B1_ECO)/results/asap7/core_slice/b1
B1_FINAL ?= $(B1_BUILD)/final
B1_ABSTRACT = $(B1_BUILD)/abstract

.PHONY: abstract-core_slice-b1 final-spike_hub-b1 top-unchanged-b1 top-unchanged-b1-fault

abstract-core_slice-b1: eco-core_slice-b1
	$(call routed_abstract,$(B1_RESULTS)/6_final.odb,$(B1_FINAL)/core_slice.spef,$(B1_ABSTRACT))
	$(call provenance,$(B1_ABSTRACT),$(B1_ABSTRACT))

# B0's routed top finished again with the B1 partition's views and GDS; B0's
# top is written out once more as the start of [frozen]
SPIKE_HUB_B1 = $(B1_BUILD)/spike_hub
SPIKE_HUB_B1_RESULTS = $(SPIKE_HUB_B1)/results/asap7/spike_hub/b1
SPIKE_HUB_B1_FINAL = $(SPIKE_HUB_B1)/final
SPIKE_HUB_B1_START ?= $(SPIKE_HUB_B0_RESULTS)/6_final.odb

# the B1 partition's sign-off compares it with B1's synthesized netlist,
# which the metal-only ECO does not read, so it is made with the layouts
final-spike_hub-b1: abstract-core_slice-b1 $(B1_SYNTH)/core_slice.v
	$(call finish_top,b1,$(SPIKE_HUB_B1_START),$(SPIKE_HUB_B1),$(B1_ABSTRACT),$(B1_FINAL),b0_routed)
	$(call provenance,$(SPIKE_HUB_B1_FINAL),$(addprefix $(SPIKE_HUB_B1_FINAL)/spike_hub.,def v spef sdc gds))

# the top's own cells and wires are B0's. Every section of the two final DEFs
# is compared line by line with the spacing made even, and the netlists by
# digest. The [frozen] check of the B1 sign-off compares the B1 top with the
# DEF written from B0's database when the B1 top is finished, by the kinds of
# object that its keep list names. This check reads the final files of B0,
# those its sign-off and hand-off read, and fails on any difference of text,
# the netlist file included.
B1_CHECKS = $(B1_BUILD)/checks
top_unchanged = python3 eco/b1/top_unchanged.py $(SPIKE_HUB_B0_FINAL)/spike_hub.def $(SPIKE_HUB_B0_FINAL)/spike_hub.v \
	$(1)/spike_hub.def $(1)/spike_hub.v

top-unchanged-b1:
	mkdir -p $(B1_CHECKS)
	set -o pipefail; $(call top_unchanged,$(SPIKE_HUB_B1_FINAL)) 2>&1 | tee $(B1_CHECKS)/top_unchanged.txt

# the check seen failing on a copy of the B1 top with one cell moved by a site
TOP_UNCHANGED_FAULT = $(B1_CHECKS)/top_unchanged_fault

top-unchanged-b1-fault:
	mkdir -p $(TOP_UNCHANGED_FAULT)
	cp $(SPIKE_HUB_B1_FINAL)/spike_hub.v $(TOP_UNCHANGED_FAULT)/
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && match($$0, /\+ PLACED \( [0-9]+ /) { moved = 1; \
			$$0 = substr($$0, 1, RSTART + 10) (substr($$0, RSTART + 11, RLENGTH - 12) + 54) substr($$0, RSTART + RLENGTH - 1) } \
		{ print }' $(SPIKE_HUB_B1_FINAL)/spike_hub.def > $(TOP_UNCHANGED_FAULT)/spike_hub.def
	! cmp -s $(SPIKE_HUB_B1_FINAL)/spike_hub.def $(TOP_UNCHANGED_FAULT)/spike_hub.def
	if $(call top_unchanged,$(TOP_UNCHANGED_FAULT)) > $(TOP_UNCHANGED_FAULT)/check.txt; then \
		echo "the top check passed a top with a moved cell"; exit 1; fi
	grep -A2 '^FAIL: COMPONENTS differs' $(TOP_UNCHANGED_FAULT)/check.txt

# the own checks of B0 on B1's layouts, netlists and sources, each into a
# folder of B1's own
.PHONY: signoff-own-checks-b1 scan-core_slice-b1 scan-spike_hub-b1 xprop-b1 flat-timing-b1 clock-skew-b1 boundary-b1 \
	check-core_slice-b1 threshold-final-b1

signoff-own-checks-b1: scan-core_slice-b1 scan-spike_hub-b1 xprop-b1 flat-timing-b1 clock-skew-b1 boundary-b1 \
	check-core_slice-b1 threshold-final-b1 top-unchanged-b1 equiv-core_slice-b1

scan-core_slice-b1:
	$(MAKE) --no-print-directory scan-core_slice SCAN_BUILD=$(B1_CHECKS)/scan CORE_SLICE_SCAN_NETLIST=$(B1_FINAL)/core_slice.v

scan-spike_hub-b1:
	$(MAKE) --no-print-directory scan-spike_hub SCAN_BUILD=$(B1_CHECKS)/scan CORE_SLICE_SCAN_NETLIST=$(B1_FINAL)/core_slice.v \
		SPIKE_HUB_SCAN_NETLIST=$(SPIKE_HUB_B1_FINAL)/spike_hub.v

xprop-b1: $(B1_SOURCES)/stamp
	$(MAKE) --no-print-directory xprop XPROP_BUILD=$(B1_CHECKS)/xprop \
		CORE_SLICE_SOURCES="$(B1_SOURCE_FILES)" SPIKE_HUB_SOURCES="$(B1_HUB_SOURCE_FILES)"

# flat timing, clock skew and boundary read the B1 top with the B1 partition
# at every instance, paired with the record that final-spike_hub-b1 writes
FLAT_B1 = $(call flat_stepping,$(B1_CHECKS)/flat,$(SPIKE_HUB_B1_RESULTS),$(SPIKE_HUB_B1_FINAL),$(B1_FINAL),$(B1_ABSTRACT))

flat-timing-b1 clock-skew-b1 boundary-b1: %-b1:
	$(MAKE) --no-print-directory $* $(FLAT_B1)

# B1 exists only as routed, as B0 does: the floorplan check reads a copy of
# the final DEF without fill cells and signal wiring
check-core_slice-b1:
	mkdir -p $(B1_CHECKS)
	$(call placed_copy,$(B1_FINAL)/core_slice.def,$(B1_CHECKS)/core_slice_cells.def)
	set -o pipefail; DEF_FILE=$(B1_CHECKS)/core_slice_cells.def LEF_FILES="$(CORE_SLICE_LEFS)" CONFIG_FILE=$(CORE_SLICE_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_floorplan.tcl 2>&1 | tee $(B1_CHECKS)/check_core_slice.txt
	sed -n '/^NETS /,/^END NETS/p' $(B1_FINAL)/core_slice.def > $(B1_CHECKS)/core_slice_nets.def
	test -s $(B1_CHECKS)/core_slice_nets.def
	if grep -E '^ *(\+ ROUTED|NEW) M[6-9] |VIA(56|67|78|89)' $(B1_CHECKS)/core_slice_nets.def | head -5 | grep .; then \
		echo "FAIL: signal wiring above M5 in $(B1_FINAL)/core_slice.def"; exit 1; fi
	@echo "pass: signal wiring of $(B1_FINAL)/core_slice.def up to M5"

threshold-final-b1:
	mkdir -p $(B1_CHECKS)
	set -o pipefail; $(call threshold_check,$(B1_FINAL)/core_slice.def) 2>&1 | tee $(B1_CHECKS)/threshold_core_slice.txt
	set -o pipefail; DEF_FILE=$(SPIKE_HUB_B1_FINAL)/spike_hub.def \
		LEF_FILES="$(filter-out %/core_slice.lef,$(SPIKE_HUB_LEFS)) $(B1_ABSTRACT)/core_slice.lef" \
		$(OPENROAD) -no_splash -exit flow/check_threshold.tcl 2>&1 | tee $(B1_CHECKS)/threshold_spike_hub.txt

endif
