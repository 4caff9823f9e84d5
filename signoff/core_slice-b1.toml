include = "signoff/core_slice.limits.toml"
design = "designs/core_slice-b1.json"

# B0's routed partition with the B1 change made by spares alone: only wires
# and vias differ, so every cell of B0, fill included, stays where it is
[files]
synth = "build/b1/synth/core_slice.v"
def = "build/b1/final/core_slice.def"
gds = "build/b1/final/core_slice.gds"

# B0 as routed, written out as a DEF by the ECO target from the database it
# starts from
[frozen]
start = "build/b1/eco/b0_routed.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# a metal-only change adds, moves and resizes nothing
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/core_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_slice_shift.sdc"]

# partition port budgets: the top's share of each path, counted from the
# registers' mean clock arrival
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["up_*", "down_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["slice_id*", "cluster_id*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["spike_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["spike_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the rtl ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after a first placement"

# a flit reaches a slice with its hops spent and its parity checked by the
# down tree, and an axon event carries no timestep, so the ingress queue keeps
# only the mask and the source fields
[[allow]]
what = "unread_input"
names = ["down_flit[0]", "down_flit[1]", "down_flit[2]", "down_flit[3]", "down_flit[4]", "down_flit[28]", "down_flit[29]", "down_flit[30]", "down_flit[31]", "down_flit[32]", "down_flit[33]"]
reason = "hop fields, timestep and parity of a delivered flit are not used by the slice"
