export DESIGN_NAME = spike_hub
export PLATFORM = asap7

HUB_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(HUB_DIR)/../..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/spike_hub.v
export SDC_FILE = $(PROJECT_DIR)/constraints/spike_hub_flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =

# the partition by its abstract and its budget views, whose port arcs are
# the port budgets, so that repair works to the budgets and not to the
# partition's own slack; the flow's reports keep the routed views
CORE_SLICE_VIEWS ?= $(PROJECT_DIR)/build/core_slice/abstract
CORE_SLICE_BUDGET_VIEWS ?= $(PROJECT_DIR)/build/core_slice/budget_views
export ADDITIONAL_LEFS = $(CORE_SLICE_VIEWS)/core_slice.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CORE_SLICE_BUDGET_VIEWS)/core_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CORE_SLICE_BUDGET_VIEWS)/core_slice_fast.lib

export NUM_CORES = 4

# floorplan: die from the partition outline, channels, margins and keep-out
export HUB_CHANNEL = 12
export HUB_MARGIN = 6
export HUB_KEEPOUT_SHARE = 0.1
export HUB_KEEPOUT_CLEARANCE = 1.0
export PRE_FLOORPLAN_TCL = $(HUB_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/core_slice/scan_swap.tcl
export IO_CONSTRAINTS = $(HUB_DIR)/pins.tcl

# partitions: south row R0, north row MX
export HUB_SOUTH_ORIENTATION = R0
export HUB_NORTH_ORIENTATION = MX
export MACRO_PLACEMENT_TCL = $(HUB_DIR)/partitions.tcl
export MACRO_PLACE_HALO = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.432
export MACRO_ROWS_HALO_Y = 0.54
export PRE_TAPCELL_TCL = $(HUB_DIR)/keepout.tcl

# spare groups, fixed after the tap cells; along a channel no two are further
# apart than the pitch (um), which keeps a change on a path within its reach
# of a group (Specification, section Spare cells)
export POST_TAPCELL_TCL = $(HUB_DIR)/spares.tcl
export SPARE_CELLS_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export HUB_SPARE_PITCH = 28

# power grid and layers
export PDN_TCL = $(HUB_DIR)/pdn.tcl
export HUB_FEED_PAIRS = 5
export HUB_CHANNEL_PAIRS = 2
export HUB_PARTITION_STRAP = 0.48
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement: the router's allocator and outputs held to a cross on the centre
# channels, at a low density so that the crossbar and the inputs find room
# beside them; over the partitions only m6 and m7 are free, so a target
# density under the platform's 60% spreads the router along the channels
export HUB_ROUTER_DENSITY = 0.2
export PLACE_DENSITY = 0.45

# partition pins: a held buffer at every signal pin but the clock and the
# tied ones, and planned trees along the central channel for the broadcast
# inputs and the reset, all placed before global placement and kept from
# the repair
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HUB_DIR)/boundary.tcl
export HUB_PIN_BUFFER = BUFx4_ASAP7_75t_L
export HUB_PORT_BUFFER = BUFx6f_ASAP7_75t_L
export HUB_PIN_BUFFER_ROWS = 3
export HUB_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export HUB_TAP_BUFFER = BUFx6f_ASAP7_75t_L
export HUB_BROADCAST_PINS = cfg_* down_* up_credit cluster_id*
export HUB_RESET_PIN = spike_rst_n

# scan: the top's own chains, then each partition's chains by length, behind
# which the stitch puts top flops until every spike_clk chain is as long
export SCAN_CHAINS = spike_clk 32 33 34 35 fabric_clk 36
export SCAN_PARTITION_CHAINS = spike_clk 589 590 590 590
export SCAN_COLUMNS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/core_slice/scan_stitch.tcl

# clock tree: the partitions' clock pins are sinks, balanced with the
# insertion delay that their views give
export HUB_CLOCK_SKEW = 30
export PRE_CTS_TCL = $(HUB_DIR)/clock_prepare.tcl
# the row queues' registers, ahead of the tree (ps)
export HUB_QUEUE_CLOCK_EARLY = 40
# the tree of strong buffers alone: with inverters and the smallest buffers
# among its cells, branches of one level differed by up to 40 ps at FF
export HUB_CLOCK_BUFFERS = BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
# sites kept free on each side of a clock buffer
export HUB_CLOCK_PADDING = 4

# scan_en: a tree by region over the top's scan flops, clock gates and
# partition pins, built after the clock tree and held from the repairs
export HUB_SCAN_EN_LEAF = BUFx4f_ASAP7_75t_R
export HUB_SCAN_EN_TRUNK = BUFx12f_ASAP7_75t_R
export HUB_SCAN_EN_ROOT = BUFx24_ASAP7_75t_R
export HUB_SCAN_EN_DELAY = HB4xp67_ASAP7_75t_R
export HUB_SCAN_EN_LEAF_SINKS = 24
export HUB_SCAN_EN_FANOUT = 8
export HUB_SCAN_EN_DELAYS = 12

# repair after the tree against the budgets that count from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HUB_DIR)/clock_repair.tcl
export HUB_SDC = $(PROJECT_DIR)/constraints/spike_hub_flow.sdc
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# setup repair keeps the port buffers, as in the partition: it once took the
# buffer of spike_rst_n away and left the port on a gate
export SKIP_BUFFER_REMOVAL = 1

# global route: congestion is read from its report before detailed routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export HUB_UPPER_ADJUSTMENT = 0.10
# sign-off read slews up to 12% over the flow's on long nets over the
# partitions, and with a margin of 10% still 1% over on two pins, so the
# repairs from global routing on keep a fifth of each limit in hand (%);
# from placement on, the margin gave a placement whose tree came out with
# twice the skew
export HUB_ROUTE_SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(HUB_DIR)/route_layers.tcl

# detailed route: grid v1 arrays cleared of cell cuts, and signal v1 cuts
# kept off them, as in the partition
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_detail_route.tcl
# a grid array that clears a cell's cuts goes only where its rail stays
# within this reach (um) of another array; else it is narrowed
export GRID_ARRAY_REACH = 4
export POST_DETAIL_ROUTE_TCL = $(HUB_DIR)/post_route.tcl
export HUB_REROUTE_ROUNDS = 2
# setup slack that the repair on the routed database aims at, ps
export ROUTED_SETUP_MARGIN = 10
# SLVT cells with this much setup slack go to RVT, then with less to LVT,
# and none is left under the margin (ps)
export VT_RECOVERY_STEPS = R 150 R 100 L 70 L 50
export VT_RECOVERY_MARGIN = 40

# final: the partitions' GDS is merged into the top's; the srams inside them
# have no layout of their own
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/core_slice/final/core_slice.gds
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(HUB_DIR)/final_rc.tcl
