ifndef PROVENANCE_MK
PROVENANCE_MK := $(lastword $(MAKEFILE_LIST))

# the run that every step of this make names in its records, as its run
# record names it (make signoff RUN=release-5); without one, the commit and
# the time. It is exported so that the makes below take the same name.
ifndef RUN
RUN := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)-$(shell date -u +%Y%m%d-%H%M)
endif
ifneq ($(words $(RUN)),1)
$(error RUN must be one word, not '$(RUN)')
endif
export RUN

# $(call provenance,DIR,FILES[,STEP]) writes DIR/STEP.provenance.json with
# the run, the commit, the date and the sha256 of each of FILES (every file
# below a folder), STEP being the make target unless given
provenance = python3 $(dir $(PROVENANCE_MK))provenance.py write --run $(RUN) --step '$(or $(3),$@)' $(1) $(2)

endif
