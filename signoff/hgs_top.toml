# bayberry-hgs top level: spine stations, register file and four slices
include = ["signoff/hgs_top.limits.toml", "signoff/hgs_top.bumps.toml"]
design = "designs/hgs_top.json"

# The constraint audits of the whole top at SS ran over the 60 minutes that the default
# patience of 3 allows (runs top_signoff_1 and top_signoff_3), and over the two hours of a
# patience of 6 (run top_audit_1): they trace the paths from each of the 6,654 ports on its own,
# before and after the exceptions, at about 0.6 s a port, some 2.3 hours in all. 12 gives them four.
patience = 12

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

# AHB-Lite slave of the register file: every transfer completes with no wait state and an OKAY
# response, and only word-aligned 32-bit registers with at most 16 writable bits are decoded.
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every transfer completes with no wait state and an OKAY response (Interface, Register file)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are words at haddr[11:2]; hburst and hprot are not used; htrans[1] alone tells a transfer (NONSEQ or SEQ) from IDLE or BUSY; no register has a writable bit above bit 15, and unused bits ignore writes (Interface, Register file)"

# Crossings between hclk and core_clk: the configuration copy and the status snapshot go by a
# request and acknowledge handshake, each through a two-stage synchronizer, and the data that they
# carry is held in registers loaded only when the synchronized handshake says so.
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.copy_ack", "u_regs.copy_req"]
reason = "request and acknowledge of the configuration copy and status snapshot handshake, each through a two-stage synchronizer (Interface, Register file)"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.core_in_reset"]
reason = "the core-in-reset flag through a two-stage synchronizer without reset into hclk for STATUS.CORE_RESET and the snapshot clear; the core domain holds it high for 8 cycles after a core reset ends, so even a reset of 3 core cycles gives a level of at least 7.8 ns, over three hclk periods, which the synchronizer cannot miss (Interface, Register file)"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.hold_wb_warps", "u_csr_core.hold_rec_out", "u_csr_core.hold_rec_in", "u_csr_core.hold_error"]
reason = "status snapshot: the core domain's hold registers stay still from the acknowledge until the next request, and the hclk snapshot registers load them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_error_clear", "u_regs.copy_res_credits", "u_regs.copy_flush_cycles", "u_regs.copy_enable"]
reason = "configuration copy: the hclk copy registers stay still from the request until the acknowledge, and the core domain loads them only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data into the slices' chains: with scan_en low in the functional mode the slices' scan flops take their D inputs, and the shift mode times these inputs on core_clk"
