# clock tree: skew bound, and the sram clock pins early against the registers
export SLICE_CLOCK_SKEW = 30
export SLICE_SRAM_CLOCK_EARLY = 60
export PRE_CTS_TCL = $(SLICE_DIR)/clock_prepare.tcl

# repair after the tree against the budgets that count from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_DIR)/clock_repair.tcl
export SLICE_SDC = $(PROJECT_DIR)/constraints/core_slice_flow.sdc
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# setup repair keeps the port buffers: without this it once took the buffer
# of core_axon_ready away and left the port on a gate
export SKIP_BUFFER_REMOVAL = 1
