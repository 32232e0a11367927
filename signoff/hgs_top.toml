# bayberry-hgs top level: spine stations, register file and four slices
include = "signoff/hgs_top.limits.toml"
design = "designs/hgs_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
