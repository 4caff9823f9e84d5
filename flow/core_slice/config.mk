export DESIGN_NAME = core_slice
export PLATFORM = asap7

SLICE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/core_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/core_slice_flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the sram has one typical view, which serves at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES = 4

# floorplan: outline from the measured area, at the utilization after
# clock tree and repair growth
export SLICE_UTILIZATION = 52
export SLICE_ASPECT = 2
export SLICE_GROWTH = 0.10
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(SLICE_DIR)/pins.tcl

# pins: the top reaches each pin by a via from an m6 track, since the
# abstract blocks m5 up to the edge; six m5 tracks between pins and six m6
# tracks along each pin leave room to stagger the vias of neighbours
export PLACE_PINS_ARGS = -min_distance 0.288
export SLICE_PIN_LENGTH = 0.384
export SLICE_PIN_STRAP_CLEARANCE = 0.1
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pin_access.tcl

# sram columns
export SLICE_WEST_ORIENTATION = MY
export SLICE_EAST_ORIENTATION = R0
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# spare groups, fixed after the tap cells; the pitch keeps every cell within
# 14 um of a group (Specification, section Spare cells)
export POST_TAPCELL_TCL = $(SLICE_DIR)/spares.tcl
export SPARE_CELLS_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export SLICE_SPARE_PITCH = 20

# power grid and layers
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# supply pins: windows on the m5 straps, a row under each of the top's m8
# straps
export POST_PDN_TCL = $(SLICE_DIR)/supply_pins.tcl
export SLICE_SUPPLY_PITCH = 8.1
export SLICE_SUPPLY_STRAP = 0.48
export SLICE_SUPPLY_WINDOW = 2.0

# scan
export SCAN_CHAINS = spike_clk 0 1 2 3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl

# placement: the cells fill only about a fifth of the free rows, so the target
# density follows the design's own instead of the platform's 60%, which packs
# the logic away from the sram pins
export PLACE_DENSITY_LB_ADDON = 0.20

# later stages
include $(SLICE_DIR)/cts.mk
include $(SLICE_DIR)/route.mk
include $(SLICE_DIR)/final.mk
