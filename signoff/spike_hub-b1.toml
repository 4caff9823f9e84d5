include = "signoff/spike_hub.limits.toml"
design = "designs/spike_hub-b1.json"

# the base top as routed, finished again with the B1 partition merged into
# its GDS
[files]
synth = "build/spike_hub/synth/spike_hub.v"
def = "build/b1/spike_hub/final/spike_hub.def"
gds = "build/b1/spike_hub/final/spike_hub.gds"

# the top's own cells and wires are B0's, which are the base's: only the
# partitions' contents change
[frozen]
start = "build/b1/spike_hub/b0_routed.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/spike_hub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_hub_shift.sdc"]

# the B1 partition by its abstract and timing views
[vars]
core_slice_views = "build/b1/abstract"

[[macro]]
name = "core_slice"
lef = "$core_slice_views/core_slice.lef"
gds = "build/b1/final/core_slice.gds"
lib = { slow = "$core_slice_views/core_slice_slow.lib", typical = "$core_slice_views/core_slice_typical.lib", fast = "$core_slice_views/core_slice_fast.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a single-word register transfer, so only htrans[1] is decoded"

# static, tied at the chip level; registered once beside the router
[[timing.port]]
name = ["cluster_id*"]
modes = ["func"]
input_pct = [0, 30]

# every flop is swapped for its scan twin after the floorplan; the top's own
# chains 32 to 36, and the segments of top flops behind each partition chain,
# are stitched after a first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains are stitched after a first placement"

[[crossing]]
scheme = "reset"
from = ["spike_rst_n"]
reason = "asynchronous mesh reset, taken in only by the two-stage synchronizer in u_spike_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.busy", "u_bridge.ack", "u_bridge.spike_active"]
reason = "bridge handshake: request into the spike domain, busy, acknowledge and active into the fabric domain, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_write", "u_bridge.request_addr", "u_bridge.request_wdata", "u_regs.access_rdata"]
reason = "address, data and read data are held stable while the request and the acknowledge are up, and are taken only on the synchronized flag"

[[crossing]]
scheme = "static"
from = ["cluster_id"]
reason = "cluster position, tied at the chip level and never changed while the hub runs"
