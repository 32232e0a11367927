# laypnr's repairs on global routes at the top: no cures against switching neighbours
# Unasked, laypnr's repair_design also buffers nets that run over or into hardened blocks
# against noise from their neighbours. No limit of the design asks for that. On the top's
# global routes, after the clock tree, it put 34,368 buffers into 33,560 nets, 31,837 of
# them flagged as over or into the slices, and the worst setup slack at SS after the
# tree's repairs was -131.1 ps (run top_cts_3). This turns the cures off for the repairs
# that follow; slew, capacitance and fanout limits are still repaired.
set_signoff_parts -noise_cures 0
