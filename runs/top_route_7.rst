Top, route and final stage: the east strap ends, the repairs on routed wires, the names
=====================================================================================

Runs ``top_cts_3``, ``top_route_7`` and ``top_final_1`` to ``top_final_3`` (``runs/runs.csv``),
from the routed slice of ``slice_signoff_3``, whose layout, views and netlists came out byte for
byte the same at commit ``575dfef`` (the RTL change there is to simulation checks alone). Every
run used 8 threads.

What the first whole sign-off runs asked for
--------------------------------------------

The routed top of ``top_route_6`` left, in ``top_signoff_1`` and ``top_signoff_2``:

- 31 router markers at five east-edge strap ends, 3 of them shorts in lvs;
- slew over the limit on 398 pins at SS (electrical);
- 23 clock trunk nets read without parasitics, and, once the run reached them, rtl, structure,
  crossings, equiv, power and ir stopped in the netlist reader: the trunk nets carried the names
  of the buffers that drive them, and a SPEF or netlist reader takes ``clock_bar_east_1:64``
  for a pin of the instance ``clock_bar_east_1``;
- placement: OpenROAD's ``check_placement`` stopped on a vector range error, since no row
  crossed the slices' height;
- gatesim: the slices' assertions fired before the reset had reached them (mended in the RTL's
  simulation checks at ``575dfef``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top_cts_3``
     - M7 straps from 3 um, trunk nets renamed in the tree script, ``repair_design`` on the
       global routes of the clock tree and routing stages (working tree on ``c0f6090``)
     - the layout tool's own noise cures in ``repair_design`` put 34,368 buffers into 33,560
       nets over or into the slices; SS setup -131.1 ps after the repairs. The cures were
       turned off by a hook (``9c8f0b0``); the next try (same changes, cures off) reached
       -15.3 ps in setup repair on global routes and -101.6 ps after hold repair, which had
       sized port input buffers into HB1 delay cells on 10 fF wires, and its detailed route
       stood at 3,792 markers after nine iterations, crowded at the west traversal stations
       (x 39 um, y 220 and 440 um). Stopped; the tree and routing scripts went back to
       ``9bb6256``.
   * - ``top_route_7``
     - M7 straps from 3 um alone (``73bd020``): placement unchanged (97% of the registers where
       ``top_route_6`` had them after routing), the M6 straps end 3 um inside the east edge
     - **0 router markers, 0 antenna faults**; SS setup -6.2 ps (TNS -40.1 ps), hold +19.2 ps
       at SS and +6.3 ps at FF, shift hold at FF +3.1 ps; 607 slew and load violations at SS;
       124,553 cells, 17,384.2 um2
   * - ``top_final_1``
     - final stage with slew and load, setup and hold repair on the extraction, and a route of
       the 2,158 nets that changed
     - 1,105 router violations left, 1,069 after mending, at the two corners of the west
       traversal stations
   * - ``top_final_2``
     - final stage with slew and load repair alone (193 buffers, 562 nets rerouted)
     - limit violations 607 to 45, but 640 markers left at the same two corners and hold
       -2.9 ps
   * - ``top_final_3``
     - final stage without repairs (``00003c9``): 23 nets renamed, 1,280 rows in the slice
       channels under placement blockages
     - the routing of ``top_route_7`` unchanged: 0 markers; timing as ``top_route_7``

Project targets on ``top_final_3`` (``make targets``)
-----------------------------------------------------

.. code-block:: text

    FAIL flat setup func SS: WNS -4.9 ps, TNS -15.6 ps, failing endpoints 6 (top 6)
    PASS flat hold func SS: WNS +14.6 ps;  flat hold func FF: WNS +4.2 ps
    PASS flat setup and hold shift SS and FF (hold +14.6 and +4.2 ps)
    PASS flat parasitics: 0 loaded drivers without parasitics, 0 in part, every run
    PASS clock budget: slice clock pins 321.2 to 325.0 ps at SS (330 +/- 15)
    FAIL clock insertion SS: latest of 116872 flops and register file clock pins 651.2 ps, at most 650
    PASS clock skew: 51.1 ps in a slice, 110.8 ps across the unit at SS (42.7 and 88.6 at FF)
    FAIL clock port registers: port stations up to 57.6 ps from the slice port registers' mean
         at SS (working target 25, limit 120 met)
    FAIL top hold_buffers: 9.56% of 17384.2 um2 cell area (25825 buffers), under 7%
    PASS top slvt 9.6%; channel widths 11.952 um

Diagnosis and next steps
------------------------

- The M7 offset is the cause of the strap-end markers, as the record of ``top_route_2`` found:
  moving the straps, not the pins, left the placement alone and closed the route.
- The west traversal stations' two corners, where the port station regions meet the slice
  station regions (x 40 um, y 220 and 442 um), are the top's most crowded places. The route
  closes there, but a reroute of a few hundred nets does not: the slew repair has to wait for
  room there (wider station regions, or the slice stations' scan chains stitched shorter).
- Slew at SS: most of the 607 pins are scan flop outputs that drive a functional load and the
  next flop's scan input (311 in the traversal slice stations); the placement stage already
  reported them. Sizing those flops or stitching the chains by region is the next fix.
- The latest clock sink (651.2 ps, a north writeback station behind the 40 ps writeback lag)
  is 1.2 ps over the limit; the writeback lag or one delay stage of its tap is the fix.
- Hold buffers (9.56%) come mostly from the second hold repair at the shift mode's least input
  delay of 0 at every port.
