# spare cell inventory of the routed layouts of every revision at both
# levels, in build/spares/inventory.rst. Each revision named in
# SPARE_REVISIONS must have both its layouts (base/core_slice names one
# level alone); the layouts of the others are listed as absent. Sign-off has
# every revision, so it takes the default.
SPARES_BUILD = build/spares
SPARE_REVISIONS ?= base b0 b1
SPARE_LAYOUTS = --layout base core_slice $(CORE_SLICE_FINAL)/core_slice.def \
	--layout base spike_hub $(SPIKE_HUB_FINAL)/spike_hub.def \
	--layout b0 core_slice $(B0_FINAL)/core_slice.def \
	--layout b0 spike_hub $(SPIKE_HUB_B0_FINAL)/spike_hub.def \
	--layout b1 core_slice $(B1_BUILD)/final/core_slice.def \
	--layout b1 spike_hub $(B1_BUILD)/spike_hub/final/spike_hub.def
spare_inventory = python3 flow/spare_inventory.py --mix flow/spare_cells.tcl \
	--lef $(filter %_1x_220121a.lef,$(SPIKE_HUB_LEFS))

.PHONY: spare-inventory spare-inventory-fault check-spike_hub-spare-fault

spare-inventory:
	$(spare_inventory) $(SPARE_LAYOUTS) --expect $(SPARE_REVISIONS) --out $(SPARES_BUILD)/inventory.rst

# the inventory seen failing on a copy of the base partition in which a NAND2x1
# of the west tag group was renamed, and on an expected layout that is absent
SPARES_FAULT = $(SPARES_BUILD)/fault
spare-inventory-fault:
	test -s $(CORE_SLICE_FINAL)/core_slice.def
	mkdir -p $(SPARES_FAULT)
	sed 's/spare_tag_west_nand2x1_1\b/eco_tag_west_nand/g' $(CORE_SLICE_FINAL)/core_slice.def > $(SPARES_FAULT)/core_slice.def
	! cmp -s $(CORE_SLICE_FINAL)/core_slice.def $(SPARES_FAULT)/core_slice.def
	if $(spare_inventory) --layout base core_slice $(SPARES_FAULT)/core_slice.def --expect base/core_slice \
		--out $(SPARES_FAULT)/renamed.rst > $(SPARES_FAULT)/renamed.txt; then \
		echo "the inventory passed a group short of a cell"; exit 1; fi
	grep '^FAIL: core_slice base: group tag_west holds 1 of 2 NAND2x1$$' $(SPARES_FAULT)/renamed.txt
	rm -f $(SPARES_FAULT)/absent.def
	if $(spare_inventory) --layout base core_slice $(CORE_SLICE_FINAL)/core_slice.def \
		--layout b1 core_slice $(SPARES_FAULT)/absent.def --expect base/core_slice b1/core_slice \
		--out $(SPARES_FAULT)/absent.rst > $(SPARES_FAULT)/absent.txt; then \
		echo "the inventory passed an expected layout that is absent"; exit 1; fi
	grep '^FAIL: core_slice b1: layout $(SPARES_FAULT)/absent.def is absent$$' $(SPARES_FAULT)/absent.txt

# the top's floorplan check seen failing on two copies of its global
# placement: one in which one spare cell is no longer fixed, and one whose
# south cross group has its tie net renamed, as if a change had taken its
# flop without putting it on a chain
check-spike_hub-spare-fault: global-place-spike_hub
	sed 's/^\( *- spare_cross_south_tie .*+ \)FIXED/\1PLACED/' $(SPIKE_HUB_BUILD)/global_placed.def > $(SPIKE_HUB_BUILD)/spare_fault.def
	! cmp -s $(SPIKE_HUB_BUILD)/global_placed.def $(SPIKE_HUB_BUILD)/spare_fault.def
	if DEF_FILE=$(SPIKE_HUB_BUILD)/spare_fault.def LEF_FILES="$(SPIKE_HUB_LEFS)" CONFIG_FILE=$(SPIKE_HUB_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_hub_floorplan.tcl > $(SPIKE_HUB_BUILD)/spare_fault.txt 2>&1; then \
		echo "the top's floorplan check passed a spare cell that is not fixed"; exit 1; fi
	grep "^FAIL: [0-9]* spare cells fixed on rows, clear of the partitions' halos spare_cross_south_tie *$$" \
		$(SPIKE_HUB_BUILD)/spare_fault.txt
	sed 's/spare_cross_south_low/spare_cross_south_open/' $(SPIKE_HUB_BUILD)/global_placed.def > $(SPIKE_HUB_BUILD)/spare_fault_taken.def
	! cmp -s $(SPIKE_HUB_BUILD)/global_placed.def $(SPIKE_HUB_BUILD)/spare_fault_taken.def
	if DEF_FILE=$(SPIKE_HUB_BUILD)/spare_fault_taken.def LEF_FILES="$(SPIKE_HUB_LEFS)" CONFIG_FILE=$(SPIKE_HUB_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_hub_floorplan.tcl > $(SPIKE_HUB_BUILD)/spare_fault_taken.txt 2>&1; then \
		echo "the top's floorplan check passed a taken spare flop on no chain"; exit 1; fi
	grep '^FAIL: every scan flop lies on a chain (1 outside)' $(SPIKE_HUB_BUILD)/spare_fault_taken.txt
