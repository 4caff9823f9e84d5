ifndef CORE_SLICE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# flat timing of the routed top, with every partition read from its own
# netlist and parasitics, in both modes at SS and FF
FLAT_BUILD ?= build/flat
FLAT_MODES ?= func shift
# flat timing also reads the switch of scan_en between shift and capture, which
# both modes hold constant (constraints/spike_hub_transition.sdc)
FLAT_TIMING_MODES ?= $(FLAT_MODES) transition
FLAT_CORNERS ?= slow fast
FLAT_SDC_DIR ?= constraints
FLAT_PARTITIONS = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7
flat_libs = $(if $(filter slow,$(1)),$(CORE_SLICE_SLOW_LIBS),$(CORE_SLICE_FAST_LIBS))

# the partition as read here, paired by content with the one that the top's
# floorplan recorded: netlist, parasitics, GDS and the routed views
FLAT_PARTITION_DIR ?= $(CORE_SLICE_FINAL)
FLAT_PARTITION_VIEWS ?= $(CORE_SLICE_ABSTRACT)
FLAT_PARTITION_RECORD ?= $(SPIKE_HUB_RESULTS)/2_floorplan_core_slice.sha256
FLAT_PARTITION_FILES = $(addprefix $(FLAT_PARTITION_DIR)/core_slice.,v spef gds) \
	$(addprefix $(FLAT_PARTITION_VIEWS)/,core_slice.lef core_slice_slow.lib core_slice_fast.lib)
FLAT_PARTITION_ENV = PARTITION_NETLIST=$(FLAT_PARTITION_DIR)/core_slice.v PARTITION_SPEF=$(FLAT_PARTITION_DIR)/core_slice.spef \
	PARTITION_RECORD=$(FLAT_PARTITION_RECORD) PARTITION_FILES="$(FLAT_PARTITION_FILES)" \
	PARTITION_INSTANCES="$(FLAT_PARTITIONS)"

# extraction stops on shorts and opens, and
# FLAT_EXTRACT_ARGS=-allow_connection_faults extracts a top that the router
# has not closed
FLAT_EXTRACT_ARGS ?=
FLAT_EXTRACTED ?= $(SPIKE_HUB_BUILD)/extracted
FLAT_TOP_VIEWS = $(FLAT_BUILD)/top_views.txt

# the top's flow results, its final views and the route its final stage began from
FLAT_TOP_RESULTS ?= $(SPIKE_HUB_RESULTS)
FLAT_TOP_FINAL ?= $(SPIKE_HUB_FINAL)
FLAT_TOP_ROUTED ?= $(FLAT_TOP_RESULTS)/5_route.odb

.PHONY: flat-top-views flat-timing flat-timing-fault clock-skew clock-skew-fault flat-timing-b0 clock-skew-b0 \
	boundary boundary-fault boundary-output-fault boundary-b0 flat-scan-en-fault

# the top's netlist and parasitics are the final views when they equal the
# final stage's own and that stage began from the present route (its first
# database is a copy of 5_route.odb). Otherwise they are written from the
# routed database into $(FLAT_EXTRACTED), and kept while that database and the
# options have the same digest.
flat-top-views:
	mkdir -p $(FLAT_BUILD) $(FLAT_EXTRACTED)
	results=$(FLAT_TOP_RESULTS); final=$(FLAT_TOP_FINAL); extracted=$(FLAT_EXTRACTED); \
	if cmp -s $$final/spike_hub.v $$results/6_final.v && cmp -s $$final/spike_hub.spef $$results/6_final.spef \
		&& cmp -s $$results/6_1_fill.odb $(FLAT_TOP_ROUTED); then \
		echo "$$results/6_final.odb $$final/spike_hub.v $$final/spike_hub.spef" > $(FLAT_TOP_VIEWS); \
	else \
		odb=$$results/5_route.odb; [ -s $$odb ] || odb=$$results/6_final.odb; \
		[ -s $$odb ] || { echo "flat timing: no routed database in $$results"; exit 1; }; \
		source="$$(sha256sum < $$odb | cut -c1-64) $(FLAT_EXTRACT_ARGS)"; \
		if [ "$$(cat $$extracted/source.txt 2>/dev/null)" != "$$source" ] \
			|| [ ! -s $$extracted/spike_hub.v ] || [ ! -s $$extracted/spike_hub.spef ]; then \
			rm -f $$extracted/source.txt; \
			ODB_FILE=$$odb NETLIST_FILE=$$extracted/spike_hub.v $(PNR) flow/write_netlist.tcl || exit 1; \
			ODB_FILE=$$odb RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_ARGS="$(FLAT_EXTRACT_ARGS)" \
				SPEF_FILE=$$extracted/spike_hub.spef $(PNR) flow/write_spef.tcl || exit 1; \
			echo "$$source" > $$extracted/source.txt; \
		fi; \
		echo "$$odb $$extracted/spike_hub.v $$extracted/spike_hub.spef" > $(FLAT_TOP_VIEWS); \
	fi
	@echo "flat timing reads the top's layout, netlist and parasitics: $$(cat $(FLAT_TOP_VIEWS))"

# every run goes ahead and leaves its report and one line in the summary, and
# the target fails if any run failed
flat-timing: flat-top-views
	rm -f $(FLAT_BUILD)/summary.txt
	read layout netlist spef < $(FLAT_TOP_VIEWS); \
	status=0; for mode in $(FLAT_TIMING_MODES); do for corner in $(FLAT_CORNERS); do \
		report=$(FLAT_BUILD)/flat_$${mode}_$$corner.txt; \
		MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/spike_hub_$$mode.sdc \
		LIB_FILES="$$(if [ $$corner = slow ]; then echo $(call flat_libs,slow); else echo $(call flat_libs,fast); fi)" \
		TOP_DESIGN=spike_hub TOP_LAYOUT=$$layout TOP_NETLIST=$$netlist TOP_SPEF=$$spef $(FLAT_PARTITION_ENV) \
		$(PNR) flow/flat_timing.tcl > $$report 2>&1 || status=1; \
		grep "^flat $$mode $$corner:" $$report >> $(FLAT_BUILD)/summary.txt \
			|| echo "flat $$mode $$corner: FAIL, no result (see $$report)" >> $(FLAT_BUILD)/summary.txt; \
	done; done; \
	cat $(FLAT_BUILD)/summary.txt; exit $$status

# the pairing seen failing: one buffer of a copy of the partition's netlist
# is made stronger, and flat timing must refuse the copy
FLAT_FAULT_BUILD = build/checks/flat_fault

flat-timing-fault:
	mkdir -p $(FLAT_FAULT_BUILD)/partition
	cp $(CORE_SLICE_FINAL)/core_slice.spef $(CORE_SLICE_FINAL)/core_slice.gds $(FLAT_FAULT_BUILD)/partition
	sed '0,/ BUFx2_ASAP7_75t_R /s// BUFx3_ASAP7_75t_R /' $(CORE_SLICE_FINAL)/core_slice.v > $(FLAT_FAULT_BUILD)/partition/core_slice.v
	! cmp -s $(CORE_SLICE_FINAL)/core_slice.v $(FLAT_FAULT_BUILD)/partition/core_slice.v
	if $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_FAULT_BUILD) FLAT_PARTITION_DIR=$(FLAT_FAULT_BUILD)/partition \
		FLAT_TIMING_MODES=func FLAT_CORNERS=slow; then \
		echo "flat timing passed a partition netlist that the top was not built on"; exit 1; fi
	grep "^FAIL: .*core_slice.v is not the partition the top was built on" $(FLAT_FAULT_BUILD)/flat_func_slow.txt

# clock arrival at every register, clock gate and sram of the flat design in
# the functional mode, one corner a session
CLOCK_SKEW_CORNERS ?= slow fast

clock-skew: flat-top-views
	rm -f $(FLAT_BUILD)/clock_skew_summary.txt
	read layout netlist spef < $(FLAT_TOP_VIEWS); \
	status=0; for corner in $(CLOCK_SKEW_CORNERS); do \
		report=$(FLAT_BUILD)/clock_skew_$$corner.txt; \
		CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/spike_hub_func.sdc CLOCKS="spike_clk fabric_clk" \
		LIB_FILES="$$(if [ $$corner = slow ]; then echo $(call flat_libs,slow); else echo $(call flat_libs,fast); fi)" \
		TOP_DESIGN=spike_hub TOP_LAYOUT=$$layout TOP_NETLIST=$$netlist TOP_SPEF=$$spef $(FLAT_PARTITION_ENV) \
		$(PNR) flow/clock_skew.tcl > $$report 2>&1 || status=1; \
		grep "^clock skew .* $$corner:" $$report >> $(FLAT_BUILD)/clock_skew_summary.txt \
			|| echo "clock skew $$corner: FAIL, no result (see $$report)" >> $(FLAT_BUILD)/clock_skew_summary.txt; \
	done; \
	cat $(FLAT_BUILD)/clock_skew_summary.txt; exit $$status

# the check seen failing: in a copy of the constraints one clock gate of
# u_slice5 passes no clock, so the registers behind it have no arrival
CLOCK_SKEW_FAULT_BUILD = build/checks/clock_skew_fault
CLOCK_SKEW_FAULT_GATE = u_slice5/u_egress_queue/entry[30].u_clock_gate/u_icg

clock-skew-fault:
	mkdir -p $(CLOCK_SKEW_FAULT_BUILD)
	cp constraints/spike_hub_func.sdc $(CLOCK_SKEW_FAULT_BUILD)
	echo 'set_disable_timing -from CLK -to GCLK [get_cells {$(CLOCK_SKEW_FAULT_GATE)}]' >> $(CLOCK_SKEW_FAULT_BUILD)/spike_hub_func.sdc
	if $(MAKE) --no-print-directory clock-skew FLAT_BUILD=$(CLOCK_SKEW_FAULT_BUILD) FLAT_SDC_DIR=$(CLOCK_SKEW_FAULT_BUILD) \
		CLOCK_SKEW_CORNERS=slow; then \
		echo "clock skew passed registers without a clock"; exit 1; fi
	grep "^FAIL: .*no clock arrival" $(CLOCK_SKEW_FAULT_BUILD)/clock_skew_slow.txt

# each copy's boundary against the partition's port budgets, contract driver
# and load, which a session of the partition alone reads from its own
# constraints of each mode
BOUNDARY_PARTITION_SDC_DIR ?= constraints
BOUNDARY_SECTIONS = "^register mean" "^inputs: " "^outputs: " "^outputs, top's side" "^output class summary" \
	"^outputs not timed" "^constant inputs" "^inputs without a load" "^class summary"

boundary: flat-top-views
	rm -f $(FLAT_BUILD)/boundary_summary.txt
	read layout netlist spef < $(FLAT_TOP_VIEWS); \
	status=0; for mode in $(FLAT_MODES); do \
		budgets=$(FLAT_BUILD)/boundary_budgets_$$mode.sdc; rm -f $$budgets; \
		PARTITION_DESIGN=core_slice PARTITION_NETLIST=$(FLAT_PARTITION_DIR)/core_slice.v LIB_FILES="$(call flat_libs,slow)" \
		SDC_FILE=$(BOUNDARY_PARTITION_SDC_DIR)/core_slice_$$mode.sdc BUDGET_FILE=$$budgets \
		$(PNR) flow/port_budgets.tcl > $(FLAT_BUILD)/boundary_budgets_$$mode.txt 2>&1 || status=1; \
		for corner in $(FLAT_CORNERS); do \
		report=$(FLAT_BUILD)/boundary_$${mode}_$$corner.txt; \
		MODE=$$mode CORNER=$$corner SDC_FILE=$(FLAT_SDC_DIR)/spike_hub_$$mode.sdc BUDGET_FILE=$$budgets \
		LIB_FILES="$$(if [ $$corner = slow ]; then echo $(call flat_libs,slow); else echo $(call flat_libs,fast); fi)" \
		TOP_DESIGN=spike_hub TOP_LAYOUT=$$layout TOP_NETLIST=$$netlist TOP_SPEF=$$spef $(FLAT_PARTITION_ENV) \
		$(PNR) flow/boundary.tcl > $$report 2>&1 || status=1; \
		line="$$(grep "^boundary $$mode $$corner: " $$report)" \
			|| line="boundary $$mode $$corner: FAIL, no result (see $$report)"; \
		case "$$line" in *": PASS"*) for section in $(BOUNDARY_SECTIONS); do grep -q "$$section" $$report \
			|| { line="boundary $$mode $$corner: FAIL, section $$section missing from $$report"; status=1; }; done;; esac; \
		echo "$$line" >> $(FLAT_BUILD)/boundary_summary.txt; \
	done; done; \
	cat $(FLAT_BUILD)/boundary_summary.txt; exit $$status

# the check seen failing: in a copy of the top's constraints the wire into
# one partition input is given a delay of 1 ns
BOUNDARY_FAULT_BUILD = build/checks/boundary_fault
BOUNDARY_FAULT_PIN = u_slice1/up_credit

boundary-fault:
	mkdir -p $(BOUNDARY_FAULT_BUILD)
	cp constraints/spike_hub_func.sdc $(BOUNDARY_FAULT_BUILD)
	echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects [get_pins {$(BOUNDARY_FAULT_PIN)}]] -filter "direction == output"] -to [get_pins -of_objects [get_nets {$(BOUNDARY_FAULT_PIN)}] -filter "direction == input"] 1000' \
		>> $(BOUNDARY_FAULT_BUILD)/spike_hub_func.sdc
	if $(MAKE) --no-print-directory boundary FLAT_BUILD=$(BOUNDARY_FAULT_BUILD) FLAT_SDC_DIR=$(BOUNDARY_FAULT_BUILD) \
		FLAT_MODES=func FLAT_CORNERS=slow; then \
		echo "the boundary check passed an input 1 ns late"; exit 1; fi
	grep "^FAIL: $(BOUNDARY_FAULT_PIN) late [0-9.]* ps, over its budget of 400.0 ps" \
		$(BOUNDARY_FAULT_BUILD)/boundary_func_slow.txt

# and on an output: the wire from one partition output to its loads in the
# top is given a delay of 1 ns
BOUNDARY_OUTPUT_FAULT_BUILD = build/checks/boundary_output_fault
BOUNDARY_OUTPUT_FAULT_PIN = u_slice6/up_valid

boundary-output-fault:
	mkdir -p $(BOUNDARY_OUTPUT_FAULT_BUILD)
	cp constraints/spike_hub_func.sdc $(BOUNDARY_OUTPUT_FAULT_BUILD)
	echo 'set_assigned_delay -net -from [get_pins -of_objects [get_nets {$(BOUNDARY_OUTPUT_FAULT_PIN)}] -filter "direction == output"] -to [get_pins -of_objects [get_nets -of_objects [get_pins {$(BOUNDARY_OUTPUT_FAULT_PIN)}]] -filter "direction == input"] 1000' \
		>> $(BOUNDARY_OUTPUT_FAULT_BUILD)/spike_hub_func.sdc
	if $(MAKE) --no-print-directory boundary FLAT_BUILD=$(BOUNDARY_OUTPUT_FAULT_BUILD) FLAT_SDC_DIR=$(BOUNDARY_OUTPUT_FAULT_BUILD) \
		FLAT_MODES=func FLAT_CORNERS=slow; then \
		echo "the boundary check passed an output whose top side is 1 ns longer"; exit 1; fi
	grep "^FAIL: $(BOUNDARY_OUTPUT_FAULT_PIN): the top uses [0-9.]* ps after the partition's output, over its budget of 620.0 ps" \
		$(BOUNDARY_OUTPUT_FAULT_BUILD)/boundary_func_slow.txt

# stepping B0: the base top finished with the B0 partition, each partition
# read from the B0 netlist and parasitics and paired with the record that
# final-spike_hub-b0 writes. The B0 top's first database is a copy of the
# base's, so it is compared with the base route. So is B1's, a copy of B0's.
# $(call flat_stepping,FOLDER,TOP_RESULTS,TOP_FINAL,PARTITION_FINAL,PARTITION_VIEWS)
flat_stepping = FLAT_BUILD=$(1) FLAT_EXTRACTED=$(1)/extracted \
	FLAT_TOP_RESULTS=$(2) FLAT_TOP_FINAL=$(3) \
	FLAT_TOP_ROUTED=$(dir $(SPIKE_HUB_BASE))5_route.odb \
	FLAT_PARTITION_DIR=$(4) FLAT_PARTITION_VIEWS=$(5) \
	FLAT_PARTITION_RECORD=$(2)/6_final_core_slice.sha256

FLAT_B0_BUILD = build/flat-b0
FLAT_B0 = $(call flat_stepping,$(FLAT_B0_BUILD),$(SPIKE_HUB_B0_RESULTS),$(SPIKE_HUB_B0_FINAL),$(B0_FINAL),$(B0_ABSTRACT))

flat-timing-b0:
	$(MAKE) --no-print-directory flat-timing $(FLAT_B0)

clock-skew-b0:
	$(MAKE) --no-print-directory clock-skew $(FLAT_B0)

boundary-b0:
	$(MAKE) --no-print-directory boundary $(FLAT_B0)

# the scan_en reading seen failing: a bound of 100 ps from scan_en, which its
# tree across the die cannot meet
FLAT_SCAN_EN_FAULT_BUILD = build/checks/scan_en_fault

flat-scan-en-fault: flat-top-views
	mkdir -p $(FLAT_SCAN_EN_FAULT_BUILD)/sdc
	{ echo "source constraints/spike_hub_transition.sdc"; echo "set_max_delay 100 -from [get_ports scan_en]"; } \
		> $(FLAT_SCAN_EN_FAULT_BUILD)/sdc/spike_hub_transition.sdc
	cp $(FLAT_TOP_VIEWS) $(FLAT_SCAN_EN_FAULT_BUILD)/top_views.txt
	if $(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(FLAT_SCAN_EN_FAULT_BUILD) \
		FLAT_SDC_DIR=$(FLAT_SCAN_EN_FAULT_BUILD)/sdc FLAT_TIMING_MODES=transition FLAT_CORNERS=slow; then \
		echo "flat timing passed scan_en against a bound of 100 ps"; exit 1; fi
	grep "^FAIL: scan_en misses its bound" $(FLAT_SCAN_EN_FAULT_BUILD)/flat_transition_slow.txt
