Top sign-off, run top_signoff_7
===============================

Run ``top_signoff_7``: ``signoff run signoff/hgs_top.toml -j 8 --record`` at commit
``3d5a860``, on the layout of ``top_route_14`` and ``top_final_5`` (``runs/top_route_11.rst``)
and the routed slice of ``slice_signoff_4``, from a checkout of that commit beside the build
outputs. The lock check is not applicable outside the project's own checkout. The
``signoff/pending`` of that commit still held the rows of ``top_signoff_4`` and
``top_signoff_5``; the rows were brought up to this run afterwards.

Results
-------

Passed: size, structure, design, bench, equiv, crossings, coverage, placement, rtl, gatesim,
parasitics, corners, power, grid, mutants, macros, exceptions, constrained, lvs. The sdc check
failed only on the stale pending row ``hgs_top:sdc`` (its 23 other items pass, the shift
mode's least input delay of 0 ps among them), and the row is removed. Checks routing, levels,
goals, record and faults had not ended when this record was written.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - diagnosis and next fix
   * - slack
     - 35 of 36 items: every hold check is met, at every corner in both modes, the shift
       mode's core inputs at 0 ps included (``top_signoff_5`` read -26.5 ps there). Setup in
       the functional mode at SS: -15.4 ps, 16 endpoints, TNS -121.1 ps: 14 clock gate
       enables of the traversal port stations of slices 0 and 2 (from trv0_valid and
       trv2_valid), one writeback station register and one slice input
       (u_slice1/res_data[348])
     - an enable path is the 320 ps input delay, the input's own wire (17 fF, 39 ps),
       the port buffer (61 ps), an AND2 and the gate's 60 ps setup, against the gate's
       clock pin, which stands ahead of the gate's subtree and, since commit ``3d5a860``,
       35 ps early with its station. Next: the port buffer at the pin and a stronger one on
       these 32 inputs, by an ECO on the routed database
   * - electrical
     - 1 of 13 items (the port buffers pass: every input has its buffer). Slew over 320 ps on
       273 pins at SS (24 at TT, 16 at FF), worst 549.8 ps at
       u_res1_slice_station.g_lane[5].lane_data[23]/D behind the hold buffer hold118627,
       which also loads its output with 23.49 fF against 23.04 fF
     - as in ``top_signoff_4``: wires that the router leads round the crowded traversal and
       result station corners, now with the delay cells there too. Next: slew repair on the
       routed wires of those nets alone
   * - ir
     - 0 of 2 items: 2.95% on VDD (20.6 mV at u_slice0) and 3.49% on VSS (24.4 mV at
       u_slice2), the grid unchanged since ``top_signoff_4``
     - the layout tool's own analysis (``ir_probe_1``, not a sign-off figure) drops from
       20.1 and 19.5 mV to 15.6 and 15.4 mV with two M9 straps per net under each bump pad,
       and to 14.7 and 13.0 mV with M8 every 6 um as well; sign-off read VSS 25% worse than
       that analysis. Next: M9 pairs, denser M8, then a drop run before routing
   * - drc
     - 3 of 4 items: M5.S.2, two markers at one place on slice 1's pin edge (354.73 um,
       482.16 um), where ``top_signoff_4`` had them at 384.40 um on the same edge
     - a top M5 wire beside the slice's edge. Next: read the marker's shapes in the GDS
   * - clocks
     - 15 of 16 items: port skew at SS 38.8 ps against 35.45 ps, 652 of 12,810 port registers
       over, the earliest at u_res0_port_station (538.0 ps, mean 576.8 ps); TT and FF pass
       (62.1 ps at SS in ``top_signoff_4``)
     - the result stations take the traversal stations' 35 ps lead and come earliest. Next:
       their lead back to 30 ps
