Top, grid faults and drop at the die edges, port station lanes moved at the final stage
========================================================================================

Runs ``top_route_27`` and ``top_route_28`` (the top flow at 8 threads from the floorplan), the
final-stage runs ``top_final_17`` (on ``top_route_27``) and ``top_final_18`` (on
``top_route_28``), and a sign-off ``--only ir`` run on the final stage of ``top_route_27`` before
the lane moves went in. The slice is that of run ``slice_route_4`` (``runs/slice_signoff_6.rst``),
unchanged. The layout carried to the whole sign-off run ``top_signoff_11`` is ``top_final_18``
(commit ``ba33243``), shown in ``runs/top_final_18.png``.

Narrow straps over slices 1 and 3
---------------------------------

Run ``top_signoff_10`` failed routing (56 M7 spacing places) and DRC (12 M7.AUX.3, "M7 may not
bend") at the 0.416 um VDD straps that the grid drew over the west and east ends of slices 1 and 3,
where a strap of the grid's width did not fit beside the grid's own VDD strap. The router kept the
narrow-wire spacing to them, and their V7 arrays, cut down from the 0.544 um strap's, made the
strap's edge step. Every sink strap over the slices is now 0.544 um (``SINK_WIDTHS`` in
``flow/top/floorplan.py``); at those two lines the grid's VDD strap stands 0.6 um from the slice's
edge.

Drop at the die's west and east edges
-------------------------------------

The VSS miss of ``top_signoff_10`` (14.5 mV, 2.07%) lay on a single rail: the spine's last row
under slice 0, at y 480.6 um, where slew buffers stand at the die's west edge. The nearest ground
M6 strap is 5.6 um below that rail, and the rail ran 4.3 um from the edge to the first ground M5
strap (the rail read 7.9 mV one row lower at the same x, and 10.3 mV where it meets the M5 strap).
A ground M5 piece now stands 0.5 um from the west edge in the two slice station bands, where no
west pins stand, with copies of the grid's via stacks of the nearest ground strap
(``flow/top/pdn.tcl``).

Sign-off ``--only ir`` on the final stage of ``top_route_27`` read:

.. list-table::
   :header-rows: 1

   * - net
     - ``top_signoff_10``
     - ``top_route_27``, final stage
   * - VSS
     - 2.07% (14.5 mV, west edge, y 480.6 um)
     - 1.49% (10.4 mV, x 413.1 um, y 480.6 um): passes
   * - VDD
     - 1.78% (12.4 mV, east edge, y 480.87 um)
     - 2.01% (14.1 mV, east edge, y 480.87 um): fails

VDD now missed at the east end of the same row, 3.4 um of rail from the last power M5 strap; the
corner had the narrow VDD strap over slice 1's east end beside it, now gone. The east edge has pins
over the whole spine, and the last ground M5 strap already stands 1 um inside the edge, so a
power M5 piece stands 2.3 um inside the east edge in the same two bands (``top_route_28``). The
layout tool's own analysis (``make ir-probe-top``) does not see this rail: it read 8.5 mV for
the worst cell on VSS where sign-off read 14.5 mV, so sign-off's check is the one that judges the
fix.

Port station lanes at the final stage
-------------------------------------

Sign-off's port skew read 60.9 ps at SS against 35.45 ps in ``top_signoff_10``. By lane (the
registers behind one clock gate, within 2 ps of each other), the north-west writeback lanes came
39 to 58 ps after the port registers' mean, the north-east ones 18 to 38 ps, and traversal and
result lanes 15 to 61 ps before it; the dispatch lanes lay within 21 ps. The routed clock wires
to the north strip and each lane's own branch differ from the placement's estimate by that much.

The final stage now moves whole lanes (``port_lane_moves`` in ``flow/top/eco_fix.tcl``): a late
lane loses clock delay cells above its gate, a shared cell first where every lane below it stays
within the bound; an early lane gets one delay cell ahead of its gate. Each move is made only where
the lane keeps 10 ps of setup and hold beyond it at SS and FF, as capture and as launch, and the
few clock nets at those cells are routed again.

.. list-table::
   :header-rows: 1

   * - run
     - cells taken out
     - cells added
     - router markers
   * - ``top_final_17``
     - 3 (one shared by 16 north-west lanes: 26.7 ps at SS, 11.8 at FF)
     - 2
     - 0
   * - ``top_final_18``
     - 4 (one shared by 16 north-west lanes)
     - 9 (9 lanes)
     - 0

The guards, not the bound, stop the rest. In ``top_final_17`` the early traversal lanes (up to
47 ps before the mean in the flow's view) keep only 13 to 23 ps of hold at FF at their inputs with
the repair's 25 ps input delay, under the 21 ps that one more cell needs; the late dispatch lanes
keep 14 to 18 ps of hold at FF at their outputs and the north-west writeback lanes 24 to 31 ps,
under the 21 to 31 ps that their cells' removal needs. The lanes are clocked where hold at the
ports puts them: moving them further needs delay on the traversal inputs' paths and on the
dispatch and writeback outputs' paths.

Figures of ``top_final_18``
---------------------------

Flow, at its own extraction (``build/top/6_final/eco.txt``): setup +28.1 ps at SS, hold +8.2 ps,
0 router markers, 25 pins over the slew limit. ``make targets`` on it:

.. list-table::
   :header-rows: 1

   * - check
     - ``top_final_13``
     - ``top_final_18``
   * - flat setup, func SS
     - +20.3 ps
     - +16.7 ps
   * - flat hold, func and shift FF
     - -1.5 ps (2 dispatch outputs)
     - +2.2 ps
   * - flat hold, func and shift SS
     - +17.4 ps
     - +17.4 ps
   * - hold buffers, top
     - 6.45%
     - 5.34% (14,441 cells)
   * - SLVT, top
     - 11.9%
     - 7.8%
   * - slice clock pins at SS
     - 321.4 to 324.6 ps
     - 322.6 to 324.3 ps (budget 330 +/- 15)
   * - latest sink from the corner pin, SS
     - 643.3 ps
     - 634.9 ps (at most 650)
   * - skew in a slice / across the unit, SS
     - 56.4 / 108.0 ps
     - 56.4 / 92.4 ps
   * - port stations from the port registers' mean, SS / FF
     - 75.1 / 65.0 ps
     - 70.7 / 61.4 ps (working target 25, limit 120)

Slew
----

The 25 pins over 320 ps at SS in ``top_final_18`` are again mostly the north-east writeback port
station's data pins (worst 419.8 ps). The wires read in ``top_route_27`` show why a stronger driver
did not help: ``load_slew33820`` (BUFx6f) at (377.9, 477.9) um drives a register at (372.1,
656.6) um, 6 um to the side, over 383 um of wire, 194 um of it on M7 across slice 1 and 130 um
on M6 in the north strip; a BUFx16f on a 442 um wire (241 um on M6) still gave 417 ps. The wires
detour along the north strip, 7 um high, where 1,024 writeback wires of each side meet their port
station registers, and one spine net (``load_slew52774/A``) ran 139 um on M2. The cause is the
strip's room for horizontal wires, not the drivers; it stays open.
