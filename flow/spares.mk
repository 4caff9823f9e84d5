.PHONY: check-spike_hub-spare-fault

# the top's floorplan check seen failing on a copy of its global placement in
# which one spare cell is no longer fixed
check-spike_hub-spare-fault: global-place-spike_hub
	sed 's/^\( *- spare_cross_south_tie .*+ \)FIXED/\1PLACED/' $(SPIKE_HUB_BUILD)/global_placed.def > $(SPIKE_HUB_BUILD)/spare_fault.def
	! cmp -s $(SPIKE_HUB_BUILD)/global_placed.def $(SPIKE_HUB_BUILD)/spare_fault.def
	if DEF_FILE=$(SPIKE_HUB_BUILD)/spare_fault.def LEF_FILES="$(SPIKE_HUB_LEFS)" CONFIG_FILE=$(SPIKE_HUB_CONFIG) \
		$(OPENROAD) -no_splash -exit flow/check_hub_floorplan.tcl > $(SPIKE_HUB_BUILD)/spare_fault.txt 2>&1; then \
		echo "the top's floorplan check passed a spare cell that is not fixed"; exit 1; fi
	grep "^FAIL: [0-9]* spare cells fixed on rows, clear of the partitions' halos spare_cross_south_tie *$$" \
		$(SPIKE_HUB_BUILD)/spare_fault.txt
