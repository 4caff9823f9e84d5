ifndef CORE_SLICE_BUILD
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work

# base layouts as the flow copies them out, and their sign-off runs' folders;
# the run that made each file is read from the provenance record beside it
HANDOFF_BASE_CORE_SLICE_FINAL ?= $(CORE_SLICE_FINAL)
HANDOFF_BASE_CORE_SLICE_SIGNOFF ?= build/signoff/core_slice
HANDOFF_BASE_SPIKE_HUB_FINAL ?= $(SPIKE_HUB_FINAL)
HANDOFF_BASE_SPIKE_HUB_SIGNOFF ?= build/signoff/spike_hub

# stepping B0: the partition after the ECO, and the base top with the B0
# partition merged into its GDS
HANDOFF_B0_CORE_SLICE_FINAL ?= $(B0_FINAL)
HANDOFF_B0_CORE_SLICE_SIGNOFF ?= build/signoff/core_slice-b0
HANDOFF_B0_SPIKE_HUB_FINAL ?= $(SPIKE_HUB_B0_FINAL)
HANDOFF_B0_SPIKE_HUB_SIGNOFF ?= build/signoff/spike_hub-b0

# stepping B1: the B0 partition changed by spares alone, and the base top
# with the B1 partition merged into its GDS
HANDOFF_B1_CORE_SLICE_FINAL ?= build/b1/final
HANDOFF_B1_CORE_SLICE_SIGNOFF ?= build/signoff/core_slice-b1
HANDOFF_B1_SPIKE_HUB_FINAL ?= build/b1/spike_hub/final
HANDOFF_B1_SPIKE_HUB_SIGNOFF ?= build/signoff/spike_hub-b1

# the files of each layout
HANDOFF_BASE_CORE_SLICE_GDS ?= $(HANDOFF_BASE_CORE_SLICE_FINAL)/core_slice.gds
HANDOFF_BASE_CORE_SLICE_DEF ?= $(HANDOFF_BASE_CORE_SLICE_FINAL)/core_slice.def
HANDOFF_BASE_CORE_SLICE_NETLIST ?= $(HANDOFF_BASE_CORE_SLICE_FINAL)/core_slice.v
HANDOFF_BASE_CORE_SLICE_SPEF ?= $(HANDOFF_BASE_CORE_SLICE_FINAL)/core_slice.spef
HANDOFF_BASE_SPIKE_HUB_GDS ?= $(HANDOFF_BASE_SPIKE_HUB_FINAL)/spike_hub.gds
HANDOFF_BASE_SPIKE_HUB_DEF ?= $(HANDOFF_BASE_SPIKE_HUB_FINAL)/spike_hub.def
HANDOFF_BASE_SPIKE_HUB_NETLIST ?= $(HANDOFF_BASE_SPIKE_HUB_FINAL)/spike_hub.v
HANDOFF_BASE_SPIKE_HUB_SPEF ?= $(HANDOFF_BASE_SPIKE_HUB_FINAL)/spike_hub.spef
HANDOFF_B0_CORE_SLICE_GDS ?= $(HANDOFF_B0_CORE_SLICE_FINAL)/core_slice.gds
HANDOFF_B0_CORE_SLICE_DEF ?= $(HANDOFF_B0_CORE_SLICE_FINAL)/core_slice.def
HANDOFF_B0_CORE_SLICE_NETLIST ?= $(HANDOFF_B0_CORE_SLICE_FINAL)/core_slice.v
HANDOFF_B0_CORE_SLICE_SPEF ?= $(HANDOFF_B0_CORE_SLICE_FINAL)/core_slice.spef
HANDOFF_B0_SPIKE_HUB_GDS ?= $(HANDOFF_B0_SPIKE_HUB_FINAL)/spike_hub.gds
HANDOFF_B0_SPIKE_HUB_DEF ?= $(HANDOFF_B0_SPIKE_HUB_FINAL)/spike_hub.def
HANDOFF_B0_SPIKE_HUB_NETLIST ?= $(HANDOFF_B0_SPIKE_HUB_FINAL)/spike_hub.v
HANDOFF_B0_SPIKE_HUB_SPEF ?= $(HANDOFF_B0_SPIKE_HUB_FINAL)/spike_hub.spef
HANDOFF_B1_CORE_SLICE_GDS ?= $(HANDOFF_B1_CORE_SLICE_FINAL)/core_slice.gds
HANDOFF_B1_CORE_SLICE_DEF ?= $(HANDOFF_B1_CORE_SLICE_FINAL)/core_slice.def
HANDOFF_B1_CORE_SLICE_NETLIST ?= $(HANDOFF_B1_CORE_SLICE_FINAL)/core_slice.v
HANDOFF_B1_CORE_SLICE_SPEF ?= $(HANDOFF_B1_CORE_SLICE_FINAL)/core_slice.spef
HANDOFF_B1_SPIKE_HUB_GDS ?= $(HANDOFF_B1_SPIKE_HUB_FINAL)/spike_hub.gds
HANDOFF_B1_SPIKE_HUB_DEF ?= $(HANDOFF_B1_SPIKE_HUB_FINAL)/spike_hub.def
HANDOFF_B1_SPIKE_HUB_NETLIST ?= $(HANDOFF_B1_SPIKE_HUB_FINAL)/spike_hub.v
HANDOFF_B1_SPIKE_HUB_SPEF ?= $(HANDOFF_B1_SPIKE_HUB_FINAL)/spike_hub.spef

# the partition views that the top was laid out with; both revisions share the
# top's layout, so each revision's partition must match them
HANDOFF_TOP_VIEWS ?= $(CORE_SLICE_VIEWS)

HANDOFF_MODES = func shift
HANDOFF_SDC_DIR ?= constraints
HANDOFF_CORNERS = slow typical fast
HANDOFF_PREFIX_base = HANDOFF_BASE
HANDOFF_PREFIX_b0 = HANDOFF_B0
HANDOFF_PREFIX_b1 = HANDOFF_B1

# the top's cells at one corner, from the same releases of the platform's
# Liberty as the partition's, since FF has two releases of the SIMPLE group
handoff_hub_cells = $(foreach vt,$(SPIKE_HUB_VT),$(foreach group,$(CORE_SLICE_LIB_GROUPS), \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*)))
HANDOFF_HUB_CELL_LEFS = $(filter-out %/core_slice.lef,$(SPIKE_HUB_LEFS))

.PHONY: handoff handoff-base handoff-b0 handoff-b1

handoff: handoff-base handoff-b0 handoff-b1

handoff-base: handoff-base-core_slice handoff-base-spike_hub

handoff-b0: handoff-b0-core_slice handoff-b0-spike_hub

handoff-b1: handoff-b1-core_slice handoff-b1-spike_hub

# every input must be there, and each missing one is named
handoff_need = missing=0; for file in $(2); do \
	[ -s $$file ] || { echo "handoff $(1): missing input $$file"; missing=1; }; done; \
	[ $$missing = 0 ] || { echo "handoff $(1): FAIL, inputs missing"; exit 1; }

# the sign-off run's IR reports are only taken when that run read this layout
handoff_same_layout = grep -q $$(sha256sum $(2) | cut -c1-64) $(1)/report.json \
	|| { echo "handoff $(3): FAIL, the sign-off run in $(1) did not read $(2)"; exit 1; }

# this run, and the runs of the layout and of its sign-off from their records
handoff_runs = python3 flow/provenance.py now --run $(RUN) --step $@ > $(WORK)/run.txt \
	&& python3 flow/provenance.py origin $($(INPUT)_DEF) > $(WORK)/layout_run.txt \
	&& python3 flow/provenance.py origin $($(INPUT)_SIGNOFF)/report.json > $(WORK)/signoff_run.txt

# a copy is named after the run that made its source, as the source's
# provenance record gives it, and must have the digest that the record holds;
# a file the hand-off makes is named after this run
handoff_copy = cp $(2) $(OUT)/$(1) && origin=$$(python3 flow/provenance.py origin $(2) $(OUT)/$(1)) \
	&& printf '%s\t%s, copy of %s\n' $(1) "$$origin" $(2) >> $(WORK)/origins
handoff_made = printf '%s\t%s, %s\n' $(1) "$$(cat $(WORK)/run.txt)" "$(2)"

# static IR drop of the whole sign-off run
handoff_ir = for file in VDD.log VSS.log VDD.voltage.csv VSS.voltage.csv; do \
	$(call handoff_copy,ir/$$file,$($(INPUT)_SIGNOFF)/ir/$$file) || exit 1; done

# sign-off verdict and its IR figures, for the manifest
handoff_verdict = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); ir = report["checks"].get("ir", {}); \
	print("verdict %s, ir %s" % (report["verdict"], ir.get("status", "not run")) \
	+ "".join("; %s %s, %s" % (item["name"], item["status"], item["text"]) for item in ir.get("items", [])))' $(1)/report.json

# setup is judged at the slow corner and hold at the slow and fast ones, as
# the specification asks, and the rest is reported only
handoff_judge = awk '/^handoff timing / { sub(":", ""); corner = $$5; \
	setup = corner != "slow" ? "not judged" : $$7 < 0 ? "MISSED" : "met"; \
	hold = corner == "typical" ? "not judged" : $$10 < 0 ? "MISSED" : "met"; \
	print $$3, $$4, corner ": setup " $$7 " ps " setup ", hold " $$10 " ps " hold; \
	if (setup == "MISSED" || hold == "MISSED") failed = 1 } END { exit failed }' $(1)

# manifest: sha256, size and origin of every file in the folder
handoff_manifest = ( \
	echo "hand-off of $(2), revision $(1)"; \
	echo "written by run $$(cat $(WORK)/run.txt)"; \
	echo "layout: run $$(cat $(WORK)/layout_run.txt), from $($(INPUT)_DEF)"; \
	echo "sign-off: run $$(cat $(WORK)/signoff_run.txt), $($(INPUT)_SIGNOFF), $$($(call handoff_verdict,$($(INPUT)_SIGNOFF)))"; \
	echo "timing of the hand-off views:"; sed 's/^/  /' $(WORK)/timing.txt; echo; \
	printf '%-64s  %10s  %-34s  %s\n' sha256 bytes file "made by"; \
	cd $(OUT) && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort | while read -r file; do \
		origin=$$(awk -F'\t' -v file="$$file" '$$1 == file { print $$2 }' $(abspath $(WORK))/origins); \
		[ -n "$$origin" ] || { echo "handoff $(1) $(2): FAIL, no origin recorded for $$file" >&2; exit 1; }; \
		printf '%-64s  %10s  %-34s  %s\n' $$(sha256sum "$$file" | cut -c1-64) $$(stat -c %s "$$file") "$$file" "$$origin"; \
	done ) > $(WORK)/MANIFEST.txt && mv $(WORK)/MANIFEST.txt $(OUT)/MANIFEST.txt

# abstracts compared pin by pin: the order of the pins in the file may differ
handoff_lef_pins = awk '/^  (PIN|OBS)/ { block = $$0 } { print block "|" $$0 }' $(1) | sort > $(2)

handoff-%-core_slice: INPUT = $(HANDOFF_PREFIX_$*)_CORE_SLICE
handoff-%-core_slice: OUT = $(HANDOFF)/$*/core_slice
handoff-%-core_slice: WORK = $(HANDOFF_WORK)/$*/core_slice
handoff-%-spike_hub: INPUT = $(HANDOFF_PREFIX_$*)_SPIKE_HUB
handoff-%-spike_hub: OUT = $(HANDOFF)/$*/spike_hub
handoff-%-spike_hub: WORK = $(HANDOFF_WORK)/$*/spike_hub
handoff-%-spike_hub: PARTITION = $(HANDOFF)/$*/core_slice

# ASAP7 has one set of RC rules, so one extraction serves every corner unless
# a corner's own is named, as in HANDOFF_B0_CORE_SLICE_FAST_SPEF
handoff-%: SPEF_FILES = $(foreach corner,SLOW TYPICAL FAST,$(or $($(INPUT)_$(corner)_SPEF),$($(INPUT)_SPEF)))
handoff_spef = $$(case $$corner in slow) echo $(word 1,$(SPEF_FILES));; typical) echo $(word 2,$(SPEF_FILES));; \
	fast) echo $(word 3,$(SPEF_FILES));; esac)

# the partition: layout, abstract, pin order, a timing view per corner, each in
# a session of its own, then timing and port budgets by mode and corner
handoff-%-core_slice:
	@test -n "$(HANDOFF_PREFIX_$*)" || { echo "handoff: no revision $*, only base, b0 and b1"; exit 1; }
	@$(call handoff_need,$* core_slice,$($(INPUT)_GDS) $($(INPUT)_DEF) $($(INPUT)_NETLIST) $(sort $(SPEF_FILES)) \
		$($(INPUT)_SIGNOFF)/report.json $($(INPUT)_SIGNOFF)/ir/VDD.log $($(INPUT)_SIGNOFF)/ir/VSS.log \
		$($(INPUT)_SIGNOFF)/ir/VDD.voltage.csv $($(INPUT)_SIGNOFF)/ir/VSS.voltage.csv \
		$(HANDOFF_TOP_VIEWS)/core_slice.lef $(HANDOFF_TOP_VIEWS)/core_slice_pins.txt)
	@$(call handoff_same_layout,$($(INPUT)_SIGNOFF),$($(INPUT)_DEF),$* core_slice)
	rm -rf $(OUT) $(WORK)
	mkdir -p $(OUT)/ir $(WORK)
	$(handoff_runs)

	LEF_FILES="$(CORE_SLICE_LEFS)" DEF_FILE=$($(INPUT)_DEF) ODB_FILE=$(WORK)/core_slice.odb \
		$(PNR) flow/handoff_database.tcl > $(WORK)/database.log 2>&1 \
		|| { tail -20 $(WORK)/database.log; echo "handoff $* core_slice: FAIL, see $(WORK)/database.log"; exit 1; }

	# layout, netlist and parasitics, and the static IR drop of the whole sign-off run
	$(call handoff_copy,core_slice.gds,$($(INPUT)_GDS))
	$(call handoff_copy,core_slice.v,$($(INPUT)_NETLIST))
	for corner in $(HANDOFF_CORNERS); do spef=$(handoff_spef); \
		$(call handoff_copy,core_slice_$$corner.spef,$$spef) || exit 1; done
	$(handoff_ir)

	# abstract and pin order, which must be those the top was laid out with
	ODB_FILE=$(WORK)/core_slice.odb LEF_FILE=$(OUT)/core_slice.lef PINS_FILE=$(OUT)/core_slice_pins.txt \
		$(PNR) flow/write_abstract.tcl > $(WORK)/abstract.log 2>&1 \
		|| { tail -20 $(WORK)/abstract.log; echo "handoff $* core_slice: FAIL, see $(WORK)/abstract.log"; exit 1; }
	$(call handoff_made,core_slice.lef,flow/write_abstract.tcl) >> $(WORK)/origins
	$(call handoff_made,core_slice_pins.txt,flow/write_abstract.tcl) >> $(WORK)/origins
	cmp -s $(OUT)/core_slice_pins.txt $(HANDOFF_TOP_VIEWS)/core_slice_pins.txt || { \
		diff $(HANDOFF_TOP_VIEWS)/core_slice_pins.txt $(OUT)/core_slice_pins.txt | head -20; \
		echo "handoff $* core_slice: FAIL, pin order differs from that of $(HANDOFF_TOP_VIEWS), which the top was laid out with"; exit 1; }
	$(call handoff_lef_pins,$(OUT)/core_slice.lef,$(WORK)/lef_pins.txt)
	$(call handoff_lef_pins,$(HANDOFF_TOP_VIEWS)/core_slice.lef,$(WORK)/top_lef_pins.txt)
	cmp -s $(WORK)/lef_pins.txt $(WORK)/top_lef_pins.txt || { \
		diff $(WORK)/top_lef_pins.txt $(WORK)/lef_pins.txt | head -20; \
		echo "handoff $* core_slice: FAIL, abstract differs from $(HANDOFF_TOP_VIEWS)/core_slice.lef, which the top was laid out with"; exit 1; }

	# timing views from the constraints without driving cells, a session a corner
	for corner in $(HANDOFF_CORNERS); do spef=$(handoff_spef); \
		ODB_FILE=$(WORK)/core_slice.odb SDC_FILE=$(CORE_SLICE_VIEWS_SDC) SPEF_FILE=$$spef \
		LIB_FILES="$$(case $$corner in slow) echo $(CORE_SLICE_SLOW_LIBS);; typical) echo $(CORE_SLICE_TYPICAL_LIBS);; \
			fast) echo $(CORE_SLICE_FAST_LIBS);; esac)" \
		LIBRARY_NAME=core_slice_$$corner LIB_FILE=$(OUT)/core_slice_$$corner.lib \
		$(PNR) flow/write_timing_view.tcl > $(WORK)/view_$$corner.log 2>&1 \
			|| { tail -20 $(WORK)/view_$$corner.log; echo "handoff $* core_slice: FAIL, see $(WORK)/view_$$corner.log"; exit 1; }; \
		$(call handoff_made,core_slice_$$corner.lib,flow/write_timing_view.tcl under $(CORE_SLICE_VIEWS_SDC)) >> $(WORK)/origins; \
	done

	# timing and port budgets, with the constraints written as read at the slow corner
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do spef=$(handoff_spef); \
		LEVEL=core_slice MODE=$$mode CORNER=$$corner ODB_FILE=$(WORK)/core_slice.odb SPEF_FILE=$$spef \
		SDC_FILE=$(HANDOFF_SDC_DIR)/core_slice_$$mode.sdc PORTS_FILE=$(OUT)/core_slice_ports_$${mode}_$$corner.txt \
		SDC_OUT=$$([ $$corner = slow ] && echo $(OUT)/core_slice_$$mode.sdc) \
		LIB_FILES="$$(case $$corner in slow) echo $(CORE_SLICE_SLOW_LIBS);; typical) echo $(CORE_SLICE_TYPICAL_LIBS);; \
			fast) echo $(CORE_SLICE_FAST_LIBS);; esac)" \
		$(PNR) flow/handoff_timing.tcl > $(OUT)/core_slice_timing_$${mode}_$$corner.txt 2>&1 \
			|| { grep FAIL $(OUT)/core_slice_timing_$${mode}_$$corner.txt; \
				echo "handoff $* core_slice: FAIL, timing session stopped"; exit 1; }; \
		grep "^handoff timing " $(OUT)/core_slice_timing_$${mode}_$$corner.txt >> $(WORK)/sessions.txt; \
		for file in core_slice_timing_$${mode}_$$corner.txt core_slice_ports_$${mode}_$$corner.txt \
			$$([ $$corner = slow ] && echo core_slice_$$mode.sdc); do \
			$(call handoff_made,$$file,flow/handoff_timing.tcl under $(HANDOFF_SDC_DIR)/core_slice_$$mode.sdc) >> $(WORK)/origins; done; \
	done; done

	status=0; $(call handoff_judge,$(WORK)/sessions.txt) > $(WORK)/timing.txt || status=1; \
	$(call handoff_manifest,$*,core_slice) || exit 1; \
	cat $(WORK)/timing.txt; echo "handoff $* core_slice: $$([ $$status = 0 ] && echo PASS || echo FAIL, timing missed), $(OUT)"; \
	exit $$status

# the top: layout, netlist and parasitics, timed through this revision's
# partition views
handoff-%-spike_hub: handoff-%-core_slice
	@$(call handoff_need,$* spike_hub,$($(INPUT)_GDS) $($(INPUT)_DEF) $($(INPUT)_NETLIST) $(sort $(SPEF_FILES)) \
		$($(INPUT)_SIGNOFF)/report.json $($(INPUT)_SIGNOFF)/ir/VDD.log $($(INPUT)_SIGNOFF)/ir/VSS.log \
		$($(INPUT)_SIGNOFF)/ir/VDD.voltage.csv $($(INPUT)_SIGNOFF)/ir/VSS.voltage.csv \
		$(PARTITION)/core_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION)/core_slice_$(corner).lib))
	@$(call handoff_same_layout,$($(INPUT)_SIGNOFF),$($(INPUT)_DEF),$* spike_hub)
	rm -rf $(OUT) $(WORK)
	mkdir -p $(OUT)/ir $(WORK)
	$(handoff_runs)

	LEF_FILES="$(HANDOFF_HUB_CELL_LEFS) $(PARTITION)/core_slice.lef" DEF_FILE=$($(INPUT)_DEF) ODB_FILE=$(WORK)/spike_hub.odb \
		$(PNR) flow/handoff_database.tcl > $(WORK)/database.log 2>&1 \
		|| { tail -20 $(WORK)/database.log; echo "handoff $* spike_hub: FAIL, see $(WORK)/database.log"; exit 1; }

	# layout with the partitions merged, netlist and parasitics, and the static
	# IR drop of the whole sign-off run
	$(call handoff_copy,spike_hub.gds,$($(INPUT)_GDS))
	$(call handoff_copy,spike_hub.v,$($(INPUT)_NETLIST))
	for corner in $(HANDOFF_CORNERS); do spef=$(handoff_spef); \
		$(call handoff_copy,spike_hub_$$corner.spef,$$spef) || exit 1; done
	$(handoff_ir)

	# timing and port budgets through the partition's views
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do spef=$(handoff_spef); \
		LEVEL=spike_hub MODE=$$mode CORNER=$$corner ODB_FILE=$(WORK)/spike_hub.odb SPEF_FILE=$$spef \
		SDC_FILE=$(HANDOFF_SDC_DIR)/spike_hub_$$mode.sdc PORTS_FILE=$(OUT)/spike_hub_ports_$${mode}_$$corner.txt \
		SDC_OUT=$$([ $$corner = slow ] && echo $(OUT)/spike_hub_$$mode.sdc) \
		LIB_FILES="$$(case $$corner in slow) echo $(call handoff_hub_cells,SS);; typical) echo $(call handoff_hub_cells,TT);; \
			fast) echo $(call handoff_hub_cells,FF);; esac) $(PARTITION)/core_slice_$$corner.lib" \
		$(PNR) flow/handoff_timing.tcl > $(OUT)/spike_hub_timing_$${mode}_$$corner.txt 2>&1 \
			|| { grep FAIL $(OUT)/spike_hub_timing_$${mode}_$$corner.txt; \
				echo "handoff $* spike_hub: FAIL, timing session stopped"; exit 1; }; \
		grep "^handoff timing " $(OUT)/spike_hub_timing_$${mode}_$$corner.txt >> $(WORK)/sessions.txt; \
		for file in spike_hub_timing_$${mode}_$$corner.txt spike_hub_ports_$${mode}_$$corner.txt \
			$$([ $$corner = slow ] && echo spike_hub_$$mode.sdc); do \
			$(call handoff_made,$$file,flow/handoff_timing.tcl under $(HANDOFF_SDC_DIR)/spike_hub_$$mode.sdc) >> $(WORK)/origins; done; \
	done; done

	status=0; $(call handoff_judge,$(WORK)/sessions.txt) > $(WORK)/timing.txt || status=1; \
	$(call handoff_manifest,$*,spike_hub) || exit 1; \
	cat $(WORK)/timing.txt; echo "handoff $* spike_hub: $$([ $$status = 0 ] && echo PASS || echo FAIL, timing missed), $(OUT)"; \
	exit $$status

# the provenance check seen failing on a copy of a file changed after its
# record was written, and on a file without a record
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

.PHONY: handoff-fault

handoff-fault: OUT = $(HANDOFF_FAULT)/out
handoff-fault: WORK = $(HANDOFF_FAULT)
handoff-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/final $(OUT)
	echo "layout" > $(HANDOFF_FAULT)/final/core_slice.gds
	$(call provenance,$(HANDOFF_FAULT)/final,$(HANDOFF_FAULT)/final/core_slice.gds)
	$(call handoff_copy,core_slice.gds,$(HANDOFF_FAULT)/final/core_slice.gds)
	grep -F "$(RUN) (handoff-fault, commit " $(WORK)/origins

	echo "changed" >> $(HANDOFF_FAULT)/final/core_slice.gds
	if { $(call handoff_copy,core_slice.gds,$(HANDOFF_FAULT)/final/core_slice.gds); } 2> $(WORK)/changed.txt; then \
		echo "handoff-fault: the provenance check passed a file changed after its record"; exit 1; fi
	grep 'it changed after the record was written' $(WORK)/changed.txt

	rm $(HANDOFF_FAULT)/final/handoff-fault.provenance.json
	if { $(call handoff_copy,core_slice.gds,$(HANDOFF_FAULT)/final/core_slice.gds); } 2> $(WORK)/unrecorded.txt; then \
		echo "handoff-fault: the provenance check passed a file without a record"; exit 1; fi
	grep 'no provenance record names' $(WORK)/unrecorded.txt
