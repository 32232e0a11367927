# bayberry-hgs slice: the hardened partition, four copies in the top
include = "signoff/hgs_slice.limits.toml"
design = "designs/hgs_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
