ifndef CORE_SLICE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# flat timing of the routed top, with every partition read from its own
# netlist and parasitics, in both modes at SS and FF
FLAT_BUILD ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints
FLAT_PARTITIONS = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

# the top's netlist and parasitics are the final views once the flow has
# copied them out, else they are written here from the newest routed database.
# A later route leaves the older 6_final.odb and final views in place, so the
# newest file wins.
FLAT_TOP_FINAL = $(SPIKE_HUB_BUILD)/final
FLAT_TOP_DATABASES = $(wildcard $(SPIKE_HUB_RESULTS)/6_final.odb $(SPIKE_HUB_RESULTS)/5_route.odb)
FLAT_TOP_ODB = $(if $(FLAT_TOP_DATABASES),$(firstword $(shell ls -t $(FLAT_TOP_DATABASES))))
FLAT_TOP_FINAL_NEWEST = $(shell [ -s $(FLAT_TOP_FINAL)/spike_hub.v ] && [ -s $(FLAT_TOP_FINAL)/spike_hub.spef ] \
	&& [ ! $(FLAT_TOP_FINAL)/spike_hub.v -ot "$(FLAT_TOP_ODB)" ] && echo yes)
FLAT_EXTRACTED = $(SPIKE_HUB_BUILD)/extracted
ifeq ($(FLAT_TOP_FINAL_NEWEST),yes)
FLAT_TOP_LAYOUT ?= $(FLAT_TOP_FINAL)/spike_hub.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_FINAL)/spike_hub.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_FINAL)/spike_hub.spef
else
FLAT_TOP_LAYOUT ?= $(FLAT_TOP_ODB)
FLAT_TOP_NETLIST ?= $(FLAT_EXTRACTED)/spike_hub.v
FLAT_TOP_SPEF ?= $(FLAT_EXTRACTED)/spike_hub.spef
endif

# extraction stops on shorts and opens, and
# FLAT_EXTRACT_ARGS=-allow_connection_faults extracts a top that the router
# has not closed. The options are kept in a file of their own, so that a
# changed setting extracts again rather than reuse the other parasitics.
FLAT_EXTRACT_ARGS ?=

.PHONY: flat-timing

$(FLAT_EXTRACTED)/options.txt: flat-force
	mkdir -p $(@D)
	echo '$(FLAT_EXTRACT_ARGS)' | cmp -s - $@ || echo '$(FLAT_EXTRACT_ARGS)' > $@

flat-force:

$(FLAT_EXTRACTED)/spike_hub.v: $(FLAT_TOP_ODB)
	@test -n "$(FLAT_TOP_ODB)" || (echo "flat timing: no routed database in $(SPIKE_HUB_RESULTS)"; exit 1)
	mkdir -p $(@D)
	ODB_FILE=$(FLAT_TOP_ODB) NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl

$(FLAT_EXTRACTED)/spike_hub.spef: $(FLAT_TOP_ODB) $(FLAT_EXTRACTED)/options.txt
	@test -n "$(FLAT_TOP_ODB)" || (echo "flat timing: no routed database in $(SPIKE_HUB_RESULTS)"; exit 1)
	ODB_FILE=$(FLAT_TOP_ODB) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_ARGS="$(FLAT_EXTRACT_ARGS)" \
		SPEF_FILE=$@ $(PNR) flow/write_spef.tcl

# every run goes ahead and leaves its report and one line in the summary, and
# the target fails if any run failed
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	mkdir -p $(FLAT_BUILD)
	rm -f $(FLAT_BUILD)/summary.txt
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		report=$(FLAT_BUILD)/flat_$${mode}_$$corner.txt; \
		MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/spike_hub_$$mode.sdc \
		LIB_FILES="$$(if [ $$corner = slow ]; then echo $(CORE_SLICE_SLOW_LIBS); else echo $(CORE_SLICE_FAST_LIBS); fi)" \
		TOP_DESIGN=spike_hub TOP_LAYOUT=$(FLAT_TOP_LAYOUT) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		PARTITION_NETLIST=$(CORE_SLICE_FINAL)/core_slice.v PARTITION_SPEF=$(CORE_SLICE_FINAL)/core_slice.spef \
		PARTITION_INSTANCES="$(FLAT_PARTITIONS)" \
		$(PNR) flow/flat_timing.tcl > $$report 2>&1 || status=1; \
		grep "^flat $$mode $$corner:" $$report >> $(FLAT_BUILD)/summary.txt \
			|| echo "flat $$mode $$corner: FAIL, no result (see $$report)" >> $(FLAT_BUILD)/summary.txt; \
	done; done; \
	cat $(FLAT_BUILD)/summary.txt; exit $$status
