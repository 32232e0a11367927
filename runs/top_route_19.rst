Top, routes that close after changes, hold without padding, clock to its budget
===============================================================================

Runs ``top_route_19`` to ``top_route_26`` (each the top flow at 8 threads, from the floorplan or
the clock tree stage) and the final-stage runs ``top_final_10`` to ``top_final_16``, on the slice
of run ``slice_route_4`` (``runs/slice_signoff_6.rst``). Figures of each run are in
``runs/runs.csv``; the layout carried to sign-off is ``top_final_13`` (commit ``a0f7192``, the
same netlist as ``top_final_16``), shown in ``runs/top_final_13.png``.

The west traversal corner
-------------------------

Every change before routing had jammed the detailed route at (44.5 um, 440 um) (runs
``top_route_15`` to ``top_route_18``). The west pins were spread over the whole spine, so the upper
half of slice 0's 1,033 traversal pins stood beside its slice station, not its port station. Their
wires ran down through the slice station to the port station (y 386 to 442 um) and back up to the
slice pins at x 1.5 to 65 um, all through the corner where the two regions meet. The south corner
(44 um, 220 um) mirrored it for slice 2.

The fix keeps the west pins out of the slice station bands: they now take 53% of the M4 and M6
tracks between y 221.9 and 441.2 um, each group beside its own port station
(``flow/top/floorplan.py``). Global routes then had no overflow (the tightest spot moved to the
east slices' pin edge, 125 to 130%), and six of the eight runs below routed to 0 markers or were
converging when stopped for other reasons:

.. list-table::
   :header-rows: 1

   * - run
     - change against the one before
     - router markers
   * - ``top_route_19``
     - west pins in the band; no delay cells at the record and result registers
     - 0
   * - ``top_route_20``
     - no hold repair at the clock tree stage; slew repair on global routes (1,276 buffers)
     - 1,321 after 9 passes at (40, 440) and (40, 220); stopped
   * - ``top_route_21``
     - 20 with an input lead of 10 ps for the port stations
     - 22,111 hold buffers; stopped at the first pass
   * - ``top_route_22``
     - 19 with port stations 64 um deep and M7 straps over the slices' supply-pin lines
     - 0
   * - ``top_route_23``
     - 22 with the changes of 20
     - 727 after 20 passes at (60, 440); stopped
   * - ``top_route_24``
     - 19 with the M7 straps of 22 (port stations 40 um deep)
     - 0
   * - ``top_route_25``
     - 24 with the north writeback stations aimed 35 and 10 ps earlier
     - 0
   * - ``top_route_26``
     - 24 with 442 drivers of long nets over the north slices upsized to BUFx12f or INVx13
     - 67 at (30 to 40, 430 to 440), where the router stopped

The corner now closes from several placements (19, 22, 24, 25), but it is still the tightest
place on the west side: every run that added cells there (slew buffers, stronger drivers) left
markers at the inner corner of the traversal port station. Not done: a placement padding or a lower
density for those two corners.

Hold
----

Both modes now give the core inputs the specification's least delay of 30 ps, so the 6,464 delay
cells at the record and result registers were taken out, and the repairs aim at 25 ps there.
The hold buffers of ``top_route_19`` came to 6.95% and those of ``top_route_24`` to 6.45%
(18,257 cells, 1,140.2 um2). Their classes in ``top_route_19``: 6,713 before the dispatch and
writeback outputs, 6,188 at the traversal and result port stations' data pins, 4,496 at the slice
stations' data pins behind them, and 2,219 on scan paths. The outputs' buffers pad ends that meet
hold: at FF with sign-off's extraction those outputs keep 54 to 76 ps with them. The repair on
global routes found 8 ends missing hold at SS and 3,630 at FF and placed 7,720 cells; the repair at
the clock tree stage placed 10,876 more. Runs ``top_route_20`` and ``top_route_21`` showed that
leaving out the tree stage's repair halves the count but crowds the west corner, and that a
smaller input lead costs more hold cells than it saves.

Clock
-----

The tree now aims the slice clock pins 15 ps above the 330 ps budget at its own estimate. Flat
timing of ``top_final_13`` puts them at 321.4 to 324.6 ps at SS (307.2 to 310.1 ps before), the
latest sink at 643.3 ps, and skew at 108.0 ps across the unit (77.2 ps in ``top_route_19``) and
56.4 ps in each slice (43.4 ps at FF). The traversal and result port stations still come 20 to 30 ps earlier
than aimed, and the north-west writeback port stations up to 47 ps late. Aiming those 35 ps
earlier (``top_route_25``) took the hold buffers to 7.76%, so it was not kept.

Final stage
-----------

``top_final_10`` slowed the east result tap's own subtree to regular Vt for port skew, and hold at
SS fell to -22.5 ps (TNS -7,145 ps). Since ``top_final_12`` the final stage leaves the taps'
subtrees alone and takes back any clock swap under which hold falls below 10 ps. A variant that
also sped up late registers with SLVT clock cells (``top_final_14``) moved flat timing's output
reference and left -2.7 ps of hold at FF on 8 dispatch outputs, so it was taken out
(``top_final_15``).

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, SS unless named)
     - ``top_final_9``
     - ``top_final_13``
   * - setup
     - +17.2 ps
     - +26.2 ps
   * - hold at SS / FF
     - +20.6 / not recorded
     - +12.1 / +7.9 ps
   * - SLVT swaps for setup
     - 4,702
     - 6,443
   * - hold buffers
     - 7.05%
     - 6.45%
   * - SLVT share
     - 11.0%
     - 11.9%

Sign-off, ``--only slack,clocks,electrical,ir`` on ``top_final_13`` (the clock check waits on the
constraint audits, and the run was stopped after the drop check): setup and hold met at every corner
in both modes; slew over 320 ps on 58 pins at SS, all on wires of 175 to 300 um across the north
slices; static drop 1.78% on VDD (passes) and 2.07% on VSS (14.5 mV at a cell at the die's west
edge below slice 0) against 2.0%.

Static drop
-----------

Sign-off read 1.5 to 2.4 times the layout tool's own analysis of the same grid. The two agree on
the layers' and vias' resistance but for M8 and M9 (0.401 against 0.336 and 0.356 ohm a square),
and differ in where the slices' current enters: sign-off joins each slice to its M6 supply pins at
the pins' centres and ends, and most of the drop of ``top_signoff_9`` lay in the pins' own metal
between those lines and the nearest V6 array (10.2 of 15.6 mV on 0.78 um of pin at u_slice0).
With sign-off's sheet resistance, 2 um feed points and that join, the probe reads 15.4 and 18.8 mV
on ``top_final_9`` against sign-off's 15.6 and 18.9 mV. M7 straps of each net now run over those
lines on every slice (5 or 6 a slice, 1.4 to 1.9% more of the M7 tracks over the slices), with the
grid's V6 and V7 arrays; the probe reads 10.2 mV (slice) and 11.9 mV (cells) on VDD and 9.3 and
8.5 mV on VSS on ``top_final_13``.
