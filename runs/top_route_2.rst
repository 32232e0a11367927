Top routing with the slotted slice abstract
===========================================

Runs ``top_route_2`` to ``top_route_6``: the top's detailed route run to its end, without the
300 s bound of ``top_route_1``, on a new abstract of the slice. Each run is
``make route-top`` (global route, setup and both modes' hold repair on it, fill, detailed
route on M2 to M7, extraction) from a clean build folder, eight threads.

The slice abstract
------------------

``top_route_1`` left 39,668 markers, about 6,700 of them at the slices' pin edges: the
abstract written with ``-bloat_occupied_layers`` blocked every routing layer over the
slice's whole bounding box, which covered the pins and stood 23 nm outside the outline (the
M5 strap ends, the edge rails' vias). Two bounded trials (300 s) before the final form:

- port station regions 64 um deep in place of 40: 74,333 markers, about 18,000 of them shorts
  with the slice's obstruction at its pin edges, and new hot spots at the regions' inner
  corners. Reverted to 40.
- the outline blocked with a slot at every edge pin (the pin grown by the layer's spacing
  across and its end-of-line spacing inward), and outside the outline only the slice's real
  shapes: 27,943 markers, now mostly M5 spacing to the wide obstruction (the M5 spacing table
  asks 72 nm of a wide shape) and M6 shorts over M5 pins.

``flow/slice/abstract.py`` (commit ``c354fa0``) writes the obstructions inside the outline
under ``DESIGNRULEWIDTH`` at the layer's least width, so that the router spaces its wires to
them as to a thin wire. The result has 3,254 pin slots.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top_route_2``
     - slotted abstract, full detailed route
     - 31 markers in five places at the east edge after 20 iterations (39,668 in
       ``top_route_1``); global routes after repair -25.1 ps setup, +8.5 ps hold
   * - ``top_route_3``
     - every M6 pin at the east and west edges 0.3 um long in the floorplan
     - global route left overflow; 3,012 markers after ten iterations at the corners of
       the traversal regions (x 20 to 60 um, y 220 and 440 um); stopped
   * - ``top_route_4``
     - a repair inside the stage on ``top_route_2``'s design: the marked nets' M6 pins
       lengthened to 0.3 um and their wires routed again
     - the router and ``finish_route`` counted 0, but the extraction stopped on eight nets
       touching another net: the lengthened pins lay on an M6 supply strap
   * - ``top_route_5``
     - the floorplan's strap spans corrected (below)
     - 36,733 tracks of overflow after the global route's repair and 276,694 markers at the
       fourth iteration, congested at the east slice-band corners (x 381 um, y 435 um);
       stopped
   * - ``top_route_6``
     - ``top_route_2``'s floorplan again, the stage ending with its markers counted
     - the same route as ``top_route_2`` (the runs repeat exactly); figures below

The five places
---------------

All 31 markers of ``top_route_2`` and ``top_route_6`` lie at x 421.488 to 421.512 um, the
last 36 nm of the die, on nets of three or four neighbouring east-edge ports
(``res2_data[347..350]``, ``dsp0_rec[403..406]``, ``dsp0_rec[879..880]``,
``dsp1_rec[657..661]``, ``res1_data[19..21]``): V5 cut spacing, M5 end-of-line and spacing,
and M5 shorts. Each sits beside the east end of an M6 supply strap (centres at y 264.28,
350.68, 372.28, 437.08 and 458.68 um). The strap spans y +/- 0.144 um about its centre and
ends at x 421.382 um. The floorplan (``under_straps`` in ``flow/top/floorplan.py``) takes the
grid's offset for a strap's lower edge, but the grid centres the strap on it, so the two M6
tracks under the strap's lower half are given to pins. Such a pin can leave only by a via in
the 70 nm between the strap's end and the die edge, and where three of them, with an M4 pin
between, all go down to M5 at once, their vias cannot be spaced.

Re-routing the 216 nets with a pin within 1 um of a marker, on a copy of the routed design,
gave the same 31 markers; ``finish_route`` solved two of the five windows' plans but left 31.
Correcting the spans is the fix at the cause, but it moves every pin a little and so the whole
placement, and that route (``top_route_5``) did not converge. The design is therefore routed
on the old spans and the 31 markers stand in ``signoff/pending``; what the east corners need
before the corrected spans can go in is open.

A weakness found on the way: ``finish_route``'s count leaves out a pin lying on a supply
strap (``top_route_4``). The stage's extraction, which runs without
``-allow_connection_faults`` when the router's count is 0, is what caught it.

``top_route_6``: the routed top
-------------------------------

Global routes after repair: -25.1 ps setup, +8.5 ps hold at SS. Detailed routing fell from
about 35,700 markers to 8 in the router's own count by its 17th iteration and stayed there;
its report lists 31, which ``finish_route`` did not lower. Antenna check: 0. The stage wrote
the routed database, DEF, netlist, SPEF extracted over the markers, and the GDS with the
slices' layout (318 cells; the register files without layout, as allowed).

.. image:: top_route.png
   :width: 320

Timing on the top's own extraction (``cts_report.tcl`` at each mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
   * - func, SS
     - -24.3 / -92.4 ps
     - +21.2 ps
   * - func, FF
     - +145.1 ps
     - +7.1 ps
   * - shift, SS
     - +173.9 ps
     - +21.2 ps
   * - shift, FF
     - +435.3 ps
     - +4.9 ps

Flat timing of the routed top with the four routed slices, both netlists and their SPEF
(``make flat-timing``): func SS setup -13.6 ps on 7 endpoints, all at the top (the output
``dsp2_rec[341]``, three traversal station clock-gate enables to -3.7 ps, two station data
bits and one writeback control bit to -2.1 ps); hold +14.6 ps at SS and +4.2 ps at FF in both
modes; shift setup met.

Clock (``make clock-budget``): the slice clock pins arrive at 323.9 to 327.5 ps at SS against
330 +/- 15 ps, the latest of 116,872 sinks at 647.7 ps from the corner pin (at most 650), skew
51.1 ps in a slice and 101.3 ps across the unit; the port stations stand 50.0 to 56.2 ps from
the slice port registers' mean, against the 25 ps working target and within the 120 ps limit.
Hold buffers: 8.67% of the top's cell area (``make check-targets-top``), over 7%. SLVT 9.7% of
cells.

Next
----

- The five east-edge places: room at the east slice-band corners first, so that the
  corrected strap spans can go in without the route losing convergence; or a floorplan
  that keeps the old spans elsewhere and clears only the tracks under each strap's end.
- Setup at SS: the worst paths are port outputs and station inputs, hold padding at the
  traversal stations as in ``top_route_1``.
- Hold buffers at the top: the shift mode's second hold repair.
