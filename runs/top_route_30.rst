Top, laid out again for the new RTL: corner keep-outs and slew splits
=====================================================================

Runs ``top_route_29`` and ``top_route_30`` (the top flow at 8 threads from synthesis), the
final-stage runs ``top_final_19`` (on ``top_route_29``) and ``top_final_20`` (on
``top_route_30``). The RTL is that of commit ``a02f404``: restore reads complete warps in turn,
and the core copy holds the core-in-reset flag for 8 cycles after a core reset. The slice is
that of run ``slice_route_5`` (``runs/slice_signoff_7.rst``). The layout carried to the whole
sign-off run is ``top_final_20`` (flow of commit ``a65e885``), shown in
``runs/top_final_20.png``.

A first route of the new RTL, made by one make call for both levels, is not counted: make reads
the slice's clock report when it starts, before the slice's tree was built again, so the top's
tree was aimed at the old slice's insertion. It left 94 router markers, and its final stage 32
and 55 slew misses in the flow's view. The slice and the top are built by make calls of their
own, as CI and ``make signoff`` do.

Markers at the west traversal corners
-------------------------------------

``top_route_29`` left 34 router markers (36 before mending), every one at the inner corners of
the west traversal port stations, x 40 um and y 221 and 442 um. The traversal wires turn there
from the port station into its slice station's band, and in a 20 x 20 um box at the north corner
stood 593 slice station cells, 496 of their output inverters and 357 slew buffers. The baseline
layout of the old RTL routed both corners clean, so they were only just routable.

Routing the nets again in the final stage did not clear them:

.. list-table::
   :header-rows: 1

   * - nets routed again at the final stage
     - nets
     - markers left
   * - the nets that the markers name
     - 45
     - 34
   * - every net of a cell within 0.5 um of a marker
     - 589
     - 160
   * - every net of a cell within 3 um of a marker
     - 3,387
     - 1,310

A 6 x 6 um placement keep-out centred on each corner (``CORNER_KEEPOUT_UM`` in
``flow/top.mk``, ``flow/top/place.tcl``) leaves the turn to the wires. ``top_route_30`` routed
with 0 markers, and its final stage kept 0. The tightest global-route area moved to
(377.3, 441.2) um, 124% of what detailed routing can fill (136% at (299.8, 482.2) um in
``top_route_29``).

Slew on the wires over the slices
---------------------------------

Wires over a slice climb to M7 where the router finds room. In the old layout the writeback
wires of slice 1 ran up to 100 um along the band and the north strip on M6 to reach it: a
register 3 um to the side of its driver got 383 um of wire (193 um on M6, 188 um on M7), and
420 ps of slew at SS. The final stage now puts a ``BUFx6f_ASAP7_75t_L`` at the end of the M7
climb of each net over a slice that misses the slew limit on the routed extraction, on the side
that leaves the shorter longest piece (``slew_splits`` in ``flow/top/eco_fix.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - nets split
     - slew misses in the flow's view after the final stage
   * - first route, not counted, no split
     - 0
     - 55
   * - ``top_final_19`` on ``top_route_29``
     - 34
     - 17
   * - ``top_final_20`` on ``top_route_30``
     - 3
     - 10

The 10 left in ``top_final_20`` are 1.6 to 31.6 ps over; sign-off's own count is in
``runs/top_signoff_12.rst``.

Figures of ``top_final_20``
---------------------------

From the final stage's reports and ``make targets`` (flat timing with the slices' netlists and
parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_18``
     - ``top_final_20``
   * - router markers
     - 0
     - 0
   * - flat setup at SS, functional
     - +16.7 ps
     - +14.9 ps
   * - flat hold at FF, functional and shift
     - +2.2 ps
     - +3.6 ps
   * - hold buffers, top / slice
     - 5.34% / 5.52%
     - 4.33% / 4.47%
   * - SLVT cells, top
     - 7.8%
     - 7.4%
   * - slice clock pins at SS
     - 322.6 to 324.3 ps
     - 319.1 to 322.0 ps
   * - insertion to the slices' flops at SS, mean
     - 285.4 to 285.8 ps
     - 257.0 to 257.4 ps (budget 280 +/- 15)
   * - latest sink from the corner pin at SS
     - 634.9 ps
     - 601.7 ps
   * - skew in a slice / across the unit at SS
     - 56.4 / 92.4 ps
     - 53.6 / 86.4 ps
   * - port stations from the port registers' mean, SS / FF
     - 70.7 / 61.4 ps
     - 64.3 / 55.9 ps

The slice of ``slice_route_5`` has a tree 28 ps faster than the last one (flops 241 to 280 ps
from its clock pin at SS), which takes its insertion 23 ps under the Plan's budget of 280 ps and
its register files' 15.6 ps under 250 ps. The top's tree aims at the slice's own insertion, so
the unit's figures improve, but the slice budget of Plan, Clock is missed and listed in
``signoff/pending`` (``clock_budget``). Hold at FF by class of path (flat timing, functional):
station to slice port registers +32.0 ps, slice port registers to stations +47.3 ps, register
files +9.6 ps, core inputs to port stations +31.4 ps, port stations to core outputs +3.6 ps.

The routed netlists of both levels are equivalent to the RTL (scan enable low), the four-state
reset simulations pass, and the scan shift simulation passes on the routed slice (8 chains) and
the top's final netlist (42 chains).
