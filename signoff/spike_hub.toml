include = "signoff/spike_hub.limits.toml"
design = "designs/spike_hub.json"

[files]
synth = "build/spike_hub/synth/spike_hub.v"
def = "build/spike_hub/final/spike_hub.def"
gds = "build/spike_hub/final/spike_hub.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/spike_hub_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spike_hub_shift.sdc"]

# the partition by its abstract and timing views; a folder of placed views
# serves until the routed ones exist (-D core_slice_views=FOLDER)
[vars]
core_slice_views = "build/core_slice/abstract"

[[macro]]
name = "core_slice"
lef = "$core_slice_views/core_slice.lef"
gds = "build/core_slice/final/core_slice.gds"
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
