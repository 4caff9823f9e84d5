TOOLS_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,THRESHOLDS,DONT_USE[,MACROS,VIEWS])
# with MACROS kept as instances and timed by the Liberty files among VIEWS
SYNTH_EXE = gatesyn
synthesize = mkdir -p $(2) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_VT="$(5)" DONT_USE_CELLS="$(6)" SYNTH_MACROS="$(7)" SYNTH_MACRO_VIEWS="$(8)" \
	$(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/log.txt 2>&1 \
	|| (tail -20 $(2)/log.txt; exit 1)

# place and route, as the flow's OpenROAD
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -no_splash -exit -threads $(TOOL_THREADS)
# the top's repair settings that only this tool takes, sourced by the flow's
# repair hooks
PNR_REPAIR_SETTINGS = $(abspath $(dir $(TOOLS_MK))repair_settings.tcl)
# the top's repair on the routed database, sourced by the flow's
# detailed-route hook
PNR_ROUTED_REPAIR = $(abspath $(dir $(TOOLS_MK))routed_repair.tcl)

# simulation; the model's build takes every core unless bounded
SIM_EXE = poppy
SIM = $(SIM_EXE) sim --build-threads $(TOOL_THREADS)

# equivalence
EQUIV_EXE = eqcheck
EQUIV = $(EQUIV_EXE) --config

# clock tree: skew bounded by $(1) ps; a latency that the flow sets on a clock
# pin before the tree is built into the tree as skew, then removed; with $(2),
# the tree takes these buffers alone and no inverters
clock_tree_args = -max_skew $(1) -latency_as_skew$(if $(2), -buf_list {$(2)} -no_inverters)
