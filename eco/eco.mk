# stepping B0: the frozen sources copied and patched, then the ECO on the
# routed base partition
B0_BUILD = build/b0
B0_SOURCES = $(B0_BUILD)/src
B0_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch)

.PHONY: b0-sources

# a fresh copy on every change of the frozen sources or the patches
$(B0_SOURCES)/stamp: $(B0_PATCHES) $(wildcard rtl/*.v sim/*.v tb/*.sv tb/ref/*.sv tb/cells/*.v tests/*.sv)
	rm -rf $(B0_SOURCES)
	mkdir -p $(B0_SOURCES)
	cp -r rtl sim tb tests $(B0_SOURCES)/
	for patch in $(B0_PATCHES); do patch -d $(B0_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

b0-sources: $(B0_SOURCES)/stamp
