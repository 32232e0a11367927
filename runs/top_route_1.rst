Top routing, first run
======================

The clock tree of ``top_cts_2`` was routed with ``flow/top/route.tcl`` of ``5219caa``
(global route, setup and both modes' hold repair on it, fill, detailed route on M2 to M7),
saved, extracted with the kit's rules and timed at SS and FF in both modes by
``cts_report.tcl`` on the SPEF. The detailed route was bounded to 300 s
(``ROUTE_TIME_LIMIT_S=300``, the layout command of ``make -n route-top`` run on its own), so
that its layout could be read; a run without the bound made the same counts for its
first five iterations. The route does not close: 39,668 violations are left, so every
timing figure below comes from an extraction over shorts
(``-allow_connection_faults``) and is a close estimate, not a sign-off figure.

.. image:: top_route.png

Routing
-------

Global routing ends without overflow (M4 35.5%, M6 36.1%, M7 24.7% used), but it reports
4.8% of the die above what detailed routing can fill, the tightest at 125%. Detailed
routing fell from 64,387 violations to 39,668 in five iterations::

    Violations left: 7532 Short on M3, 7509 Short on M5, 6392 Short on M6, 4046 Lef58EolKeepOut on M6, ...
      233 at ( 38.84 441.97 ) - ( 40.33 443.63 ): more nets than tracks
      151 at ( 38.65 223.19 ) - ( 40.31 224.62 ): more nets than tracks

Of the markers, binned in 20 um squares, most sit in three kinds of place:

.. list-table::
   :header-rows: 1

   * - Place
     - Markers
   * - east edge, x over 400 um (dispatch and result pins, M4 and M6)
     - 6,925
   * - within 2 um of a slice's pin edge (M3, M5 pins, M6 above them)
     - 6,699
   * - west corners of the slice station regions, x 20 to 60 um at y 220 and 440 um
     - about 6,900
   * - M7 over the north slices
     - 40

The west hot spots are the corners where the traversal port stations' region meets the
traversal slice stations' region: every traversal wire of a slice turns there, and the
router finds more nets than tracks. At the slice edges the slice's own shapes stand up to
23 nm outside its outline (its abstract's obstruction reaches -0.023 um on M1 to M6, and
its GDS has metal there), so wires into the 18 nm M3 pins meet them. Over the north
slices M7 routes clean.

The first try stopped before detailed routing with DRT-0073 on every M3 pin of the north
slices (3,256 pins each). On the row pattern their pin edge lay exactly on an M4 track,
12 nm past it modulo 48, where the south slices' lies 36 nm past one; the floorplan now
places the north slices 24 nm lower, after which all pins had access.

Clock after extraction
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Global routes, stage's own
     - Routed, extracted
   * - slice clock pins (budget 330 ps)
     - 370.5 to 377.6 ps
     - 325.0 to 332.9 ps
   * - slice registers (pin mean + 276.4 ps; budget 610, cap 650)
     - 651.6 ps
     - 604.6 ps
   * - station registers
     - 591.8 to 703.7 ps
     - 556.4 to 669.4 ps
   * - writeback port stations (north west, north east)
     - 676.8 to 703.7 ps
     - 641.4 to 669.4 ps

At FF the slice pins arrive at 237.5 to 242.5 ps and the stations at 357.7 to 446.0 ps.
The routed trunk at SS, from ``trunk_ss.txt``, by stage (cell, then the wire after it):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Wire after it
   * - pin to first trunk cell
     -
     - 7.0 ps
   * - trunk 1 to 2 (106 um), 2 to 3 (103 um)
     - 21.6, 24.1 ps
     - 10.6, 11.1 ps
   * - trunk 3 to 4 (174 um, through the channel)
     - 24.8 ps
     - 26.3 ps
   * - trunk 4 to 5 (149 um), 5 to the bar (108 um)
     - 30.0, 32.1 ps
     - 21.1, 13.0 ps
   * - bar to leg (149 um), leg to pin
     - 38.2, 37.6 ps
     - 28.2, 0.6 ps

Seven cells give 208 ps and the wire 118 ps. Global routes had priced the first
106 um at 40 ps against 10.6 ps routed, and every branch 45 ps too slow in all, so the
plan's 330 ps holds for three slices and misses by 2.9 ps at slice 1, the farthest. The
tree was balanced to the estimate, however: the writeback port stations, 40 ps behind
the slice registers by design, land at up to 669.4 ps, over the 650 ps cap.

Timing after extraction
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
   * - func, SS
     - -15.2 / -83.3 ps
     - +22.7 ps
   * - func, FF
     - +152.5 ps
     - +9.0 ps
   * - shift, SS
     - +207.1 ps
     - +22.7 ps
   * - shift, FF
     - +444.8 ps
     - +9.0 ps

Shift hold, -24 ps at SS and -10.6 ps at FF in the flat timing of ``top_cts_1``, now
holds in the top's own timing. The setup misses are all inputs into port stations:
writeback credit and peer_up into the writeback stations' control registers (to -15.2 ps),
traversal valids into the station clock gates (-11.1 ps) and one result data bit
(-10.4 ps). The worst carries six hold cells (about 200 ps) behind its input buffer,
which hold repair had sized down to HB2xp67, padding for the shift mode's least delay of
0 at a station that the tree clocks 38 ps before the reference register. They are not
mended here: placement and buffering would not help a path that is mostly padding.

Sign-off, quick run
-------------------

``signoff run signoff/hgs_top.toml --only slack,electrical,clocks -j 4 --out build/top/so_quick``
on the routed DEF and GDS, with the slice's GDS under its macro entry::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 232 pins over; worst u_wb1_port_station.g_lane[2].lane_data[3]$_DFF_P_/D 0.5465 ns (at most 0.32)
          fail slew/shift/SS: 335 pins over; ... u_slice2/res_data[86] 0.3872 ns (at most 0.1743)
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.032831 ns (at least 0), wb2_peer_up to u_wb2_port_station.control_out[3]$_DFF_P_/D;
          12 of 61746 endpoints miss, by 0.2589 ns in all

The clocks check had not finished 30 minutes after the other two and is not recorded.
Slew fails at every corner (24 to 335 pins), on wires that the router left shorted or
detoured, and at slice inputs. Hold passes in both modes at every corner. Sign-off's own
extraction reads the worst setup path 18 ps worse than ours.

Run time
--------

The stages of this run, one after another: synthesis 6 s, floorplan 9 s, placement 35 s,
clock tree 2 min 5 s, routing 4 min 47 s with the detailed route bounded to 300 s,
timing reports 20 s and GDS 43 s, about 8 min 45 s in all. ``make route-top`` from a clean
checkout was not run; it would stop at the router's count, since the route does not
close.

Open
----

- The route does not close. The east edge, the slice pin edges and the corners of the
  traversal regions need room: wider corners between the port and slice station regions,
  a spine that gives the pin edges a track or two of clearance beyond the slice's 23 nm of
  overhang, or pins set back inside the slice's outline (a change of the slice's views).
- Writeback port stations at up to 669.4 ps, over the 650 ps cap. With the routed trunk
  the slice registers come at 604.6 ps, so a writeback lag of 30 ps, balanced on routed
  parasitics, would bring them to about 645 ps.
- Setup at SS: twelve input-to-station endpoints, up to -32.8 ps at sign-off, mostly hold
  padding for the shift mode. A hold repair that stops padding ends that meet hold
  narrowly (1,250 buffers went to those here) and setup repair after it are next to try.
- Hold buffers at 7.33% of the cell area (19,536 cells, 1,257.8 um2), over the 7% target.

Not checked
-----------

Routing DRC closure, antenna on a clean route, GDS against sign-off's decks, the flat
timing across the levels, sign-off's clocks check and every sign-off check beyond slack
and electrical.
