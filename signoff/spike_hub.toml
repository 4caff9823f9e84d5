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
