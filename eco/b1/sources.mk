ifndef B1_SOURCES_MK
B1_SOURCES_MK := $(lastword $(MAKEFILE_LIST))

ifndef ECO_MK
include $(dir $(B1_SOURCES_MK))../eco.mk
endif

# stepping B1: B0's patched sources copied and patched again, so that B1's
# RTL and bench changes stand over B0's as B0's stand over the base
B1_BUILD = build/b1
B1_SOURCES = $(B1_BUILD)/src
B1_PATCHES = $(wildcard eco/b1/rtl.patch eco/b1/bench.patch)

.PHONY: b1-sources synth-core_slice-b1

$(B1_SOURCES)/stamp: $(B0_SOURCES)/stamp $(B1_PATCHES) $(wildcard eco/b1/*.svh eco/b1/*.py)
	rm -rf $(B1_SOURCES)
	mkdir -p $(B1_SOURCES)
	cp -r $(B0_SOURCES)/rtl $(B0_SOURCES)/sim $(B0_SOURCES)/tb $(B0_SOURCES)/tests $(B1_SOURCES)/
	for patch in $(B1_PATCHES); do patch -d $(B1_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	mkdir -p $(B1_SOURCES)/tb/b1
	cp $(wildcard eco/b1/*.svh) $(B1_SOURCES)/tb/b1/
	touch $@

b1-sources: $(B1_SOURCES)/stamp

# synthesis of the patched sources with the base settings; it is the
# reference of the equivalence checks, since a metal-only change keeps B0's
# cells and only rewires spares
B1_DESIGN = designs/core_slice-b1.json
B1_SOURCE_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(B1_DESIGN)"))["files"])')
B1_HUB_SOURCE_FILES = $(shell python3 -c 'import json; print(*json.load(open("designs/spike_hub-b1.json"))["files"])')
B1_SYNTH = $(B1_BUILD)/synth

$(B1_SYNTH)/core_slice.v: $(B1_SOURCES)/stamp $(B1_DESIGN) $(CORE_SLICE_SDC) tools/synth.tcl
	$(call synthesize,core_slice,$(B1_SYNTH),constraints/core_slice_flow.sdc,$(B1_SOURCE_FILES),$(CORE_SLICE_VT),$(FLOW_DONT_USE))

synth-core_slice-b1: $(B1_SYNTH)/core_slice.v

endif
