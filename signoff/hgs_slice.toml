# bayberry-hgs slice: the hardened partition, four copies in the top
include = "signoff/hgs_slice.limits.toml"
design = "designs/hgs_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/slice/1_synth.v"
def = "build/slice/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/hgs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hgs_slice_shift.sdc"]
