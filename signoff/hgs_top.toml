# bayberry-hgs top level: spine stations, register file and four slices
include = ["signoff/hgs_top.limits.toml", "signoff/hgs_top.bumps.toml"]
design = "designs/hgs_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The slice's typical view is written by the slice flow beside the other two; -D slice_typical=FILE
# points the typical corner at another view while it is missing.
[vars]
slice_typical = "build/slice/views/hgs_slice_tt.lib"

[[macro]]
name = "hgs_slice"
lef = "build/slice/views/hgs_slice.lef"
gds = "build/slice/5_route.gds"
lib = { slow = "build/slice/views/hgs_slice_ss.lib", typical = "$slice_typical", fast = "build/slice/views/hgs_slice_ff.lib" }

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hgs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hgs_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after placement"

# At the top the register file stores a result credit limit above 9 as 9, so a slice never
# sees one there; the slice's own bench drives its port above 9 and covers the clamp.
[[coverage.exclude]]
module = "hgs_restore"
text = ["cfg_res_credits_q > BUFFER_BEATS"]
reason = "the register file stores a result credit limit above 9 as 9, so no top-level input reaches the slice's own clamp (Interface, Register map, RES_CREDITS)"
