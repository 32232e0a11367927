# bayberry-hgs slice: the hardened partition, four copies in the top
include = "signoff/hgs_slice.limits.toml"
design = "designs/hgs_slice.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[files]
synth = "build/slice/1_synth.v"
def = "build/slice/5_route.def"
gds = "build/slice/5_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/hgs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hgs_slice_shift.sdc"]

# Partition port budgets, derived in constraints/hgs_slice_common.sdc from the
# spine stations that face every slice pin: an input leaves a station flop
# beside the pin, and an output must reach the station flop beside it.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.015, 0.110]
output_ns = [-0.035, 0.060]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"
