include = "signoff/core_slice.limits.toml"
design = "designs/core_slice.json"

[files]
synth = "build/core_slice/synth/core_slice.v"
def = "build/core_slice/final/core_slice.def"
gds = "build/core_slice/final/core_slice.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/core_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/core_slice_shift.sdc"]
