include = "signoff/core_slice.limits.toml"
design = "designs/core_slice-b0.json"

# the routed base partition with the B0 change made by ECO
[files]
synth = "build/b0/synth/core_slice.v"
def = "build/b0/final/core_slice.def"
gds = "build/b0/final/core_slice.gds"

# the base as routed, written out as a DEF by the ECO target from the database
# it starts from; the gates listed are the old tag compare's, which the ECO
# removes once nothing reads them (its report cells.txt names them)
[frozen]
start = "build/b0/eco/base_routed.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "rebuffer558", "rebuffer559", "u_ingress_filter/_0407_", "u_ingress_filter/_0416_",
  "u_ingress_filter/_0423_", "u_ingress_filter/_0426_", "u_ingress_filter/_0427_",
  "u_ingress_filter/_0431_", "u_ingress_filter/_0446_", "u_ingress_filter/_0447_",
  "u_ingress_filter/_0456_", "u_ingress_filter/_0466_", "u_ingress_filter/_0467_",
  "u_ingress_filter/_0468_", "u_ingress_filter/_0469_", "u_ingress_filter/_0470_",
  "u_ingress_filter/_0471_", "u_ingress_filter/_0472_", "u_ingress_filter/_0473_",
  "u_ingress_filter/_0477_", "u_ingress_filter/_0488_", "u_ingress_filter/_0489_",
  "u_ingress_filter/_0492_", "u_ingress_filter/_0493_", "u_ingress_filter/_0494_",
  "u_ingress_filter/_0495_", "u_ingress_filter/_0496_", "u_ingress_filter/_0497_",
  "u_ingress_filter/_0498_", "u_ingress_filter/_0499_", "u_ingress_filter/_0500_",
  "u_ingress_filter/_0501_", "u_ingress_filter/_0502_", "u_ingress_filter/_0503_",
  "u_ingress_filter/_0504_", "u_ingress_filter/_0505_", "u_ingress_filter/_0506_",
  "u_ingress_filter/_0507_", "u_ingress_filter/_0508_", "u_ingress_filter/_0509_",
  "u_ingress_filter/_0510_", "u_ingress_filter/_0511_", "u_ingress_filter/_0512_",
  "u_ingress_filter/_0513_", "u_ingress_filter/_0514_", "u_ingress_filter/_0515_",
  "u_ingress_filter/_0516_", "u_ingress_filter/_0517_", "u_ingress_filter/_0573_",
  "u_ingress_filter/_0574_", "u_ingress_filter/_0576_", "u_ingress_filter/_0577_",
  "u_ingress_filter/rebuffer607"
]
reason = "the tag compare of stepping B0 replaces these gates of the base; every other cell keeps its place, and no register, clock cell, pin or macro is added, removed or moved"

# the specification allows at most 300 cells added or moved in a partition
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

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
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["up_*", "down_*", "cfg_*", "slice_id*", "cluster_id*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["spike_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.600]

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
