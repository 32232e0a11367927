Top, whole sign-off on the closure layout: 24 checks pass, two new M7 faults
============================================================================

``signoff run signoff/hgs_top.toml --record -j 6`` (folder ``build/signoff/hgs_top``) at commit
``2b2fc2f``, on ``top_final_13`` (``runs/top_route_19.rst``) and the slice of
``slice_signoff_6``, with nothing else on the machine. It ran for 2 hours 16 minutes; the
constraint audits took 1 hour 56 minutes and the DRC windows 1 hour 52 minutes beside them. It
ends::

    SIGNOFF FAIL hgs_top (not signed off): 24 passed; failed: routing, drc; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the report::

    PASS  slack        36 of 36 items passed, 721 s
    OPEN  ir           1 of 2 items passed, 1712 s
            fail drop/VSS: 2.0689 % (at most 2), 14.5 mV at load_slew34194 (0.378, 480.6)
    OPEN  clocks       13 of 16 items passed, 6953 s
            fail port_skew/func/SS/core_clk: 0.060879 ns (at most 0.03545), u_trv3_port_station.g_lane[7].lane_data[75]$_DFF_P_/CLK at 0.5421, mean 0.603; 2990 of 12810 port registers over
    FAIL  drc          3 of 4 items passed, 7311 s
            fail rule/M7.AUX.3: 12 of 'M7 may not bend' at (421.07, 73.09) in hgs_top, (421.48, 73.09) in hgs_top, (421.07, 75.07) in hgs_top and 9 more
    FAIL  routing      5 of 6 items passed, 7448 s
            fail rules/Metal_Spacing/M7: 56 ... VDD and net20798 at 216.632 104.080 um, VDD and net20798 at 216.632 110.080 um

.. list-table::
   :header-rows: 1

   * - check
     - ``top_signoff_9`` (``top_final_9``)
     - ``top_signoff_10`` (``top_final_13``)
   * - slack
     - setup +18.6 ps at SS; hold -3.7 ps at FF in the shift mode
     - met: setup +32.8 ps at SS, hold +10.8 ps at SS and +7.5 ps at FF,
       both modes
   * - ir
     - 2.23% VDD, 2.70% VSS
     - 1.78% VDD (passes), 2.07% VSS
   * - electrical
     - slew 48 pins at SS
     - slew 58 pins at SS (30 at TT, 22 at FF), all on wires of 175 to 300 um
       over the north slices
   * - drc
     - 2 M5.S.2 markers at slice 1's pin edge
     - M5.S.2 gone (the slice's rows inside its outline); 12 M7.AUX.3 markers
       at the east ends of slices 1 and 3
   * - routing
     - not ended
     - 56 M7 spacing places beside the narrow strap at the west ends of
       slices 1 and 3
   * - clocks
     - not ended
     - port skew 60.9 ps at SS, 51.8 ps at TT, 46.3 ps at FF against
       35.45 ps; clock skew 119.5 ps (120 allowed), clock slew 51.3 ps
   * - sdc, constrained, exceptions, lvs, grid, levels, goals, mutants,
       gatesim, power, equiv, crossings and the rest
     - not ended or not run (audits)
     - pass

Diagnosis. Both new faults come from the 0.416 um VDD straps that the grid draws over the west and
east ends of slices 1 and 3, beside a grid strap at the slice's edge (``flow/top/pdn.tcl``). On
the west the router left signal wires in the channel 72 nm from the strap, the narrow-wire
spacing, where a strap of that width needs more. On the east the markers lie on both edges of the
strap where it meets the M8 straps through V7 arrays cut down from the 0.544 um strap's; why they
read as a bend was not checked. The drop at VSS sits at a cell on the die's west edge, 4.3 um from
the first VSS M5 strap. Port skew follows from the early traversal and result port stations and
the late north-west writeback stations (``runs/top_route_19.rst``, Clock).

Next fixes, not run in this session: draw only 0.544 um straps over the slices' join lines, or
take the narrow ones out in the final stage (the drop probe read 12.6 mV on VDD of slice 1 without
the west one); a VSS M5 strap near the west edge in the slice station bands; for port skew, aims
at the tree that allow for the routed lead and lag of those stations within the hold buffers'
budget.
