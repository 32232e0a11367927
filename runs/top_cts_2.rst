Top clock tree on the eight-gate writeback stations
===================================================

The top was built again from synthesis through its clock tree (``make cts-top``) on the RTL
of ``0d87c4c``, whose writeback port stations load through eight clock gates, with the
flow scripts of ``b387bbc`` and the routed slice's views. Runs ``top_place_7`` and
``top_cts_2``. The figures are the clock tree stage's own, on its global routes at SS;
the fresh-session reports of ``cts_report.tcl`` were not run again on this database.

What changed
------------

**Estimates.** The platform's layer values are those of a wire of one width, and the
estimates took them for the trunk, which runs on M6 and M7 at double width and spacing.
We now read the kit's extraction rules before any estimate, so that estimates foretell
extraction. On the tree of ``top_cts_1``, a fresh global route gives at the slice pins:

.. list-table::
   :header-rows: 1

   * - Estimate, same database
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - platform layer values (as in ``top_cts_1``)
     - 414.8 ps
     - 411.9 ps
     - 414.7 ps
     - 413.7 ps
   * - extraction rules
     - 370.6 ps
     - 372.0 ps
     - 370.8 ps
     - 373.1 ps

Setting the clock wire values explicitly (``set_wire_rc -clock``) changes nothing for the
trunk: the router's estimate prices trunks by the layers they will be routed on, and only
the subtrees took the hand values. That trial was stopped and is not recorded.

**Shift hold.** The shift mode gives every core input a least delay of 0, against 30 ps in
the functional mode, and the flow's hold repair saw only the latter. A first try loaded
the shift constraints for a second repair. It closed shift hold, but that repair saw the
shift mode's 10 ns setup and slowed functional paths freely, and the shift mode's scan
enable delay stayed behind (-2,741 ps). The repair now runs a second time on the
functional constraints with the core inputs' least delay set to 0, then reads the
functional constraints again. Hold repair may use the platform's delay cells
(HB1xp67 to HB4xp67) for this, since the shift padding alone took 19,437 buffers
(11.7% of the cell area) without them.

**North slices.** The north slices stand 24 nm below the row pattern (see the routing
record, ``top_route_1``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_cts_1``
     - ``top_cts_2``
   * - placed WNS, ideal clocks (SS)
     - +25.8 ps
     - +26.3 ps
   * - slice clock pins, global routes (SS)
     - 411.9 to 414.8 ps
     - 370.5 to 377.6 ps
   * - slice registers (pin mean + 276.4 ps)
     - 690.2 ps
     - 651.6 ps
   * - station registers
     - 649.6 to 728.1 ps
     - 591.8 to 703.7 ps
   * - setup WNS / TNS, stage's own routes (SS)
     - -138.1 ps
     - -8.9 / -55.6 ps
   * - functional hold, stage's own routes
     - +4.4 ps
     - +5.2 ps
   * - shift hold in the second repair, before and after
     - not repaired
     - -21.7 ps, then +0.2 ps (4,984 endpoints)
   * - hold buffers
     - 11,859 cells, 5.4%
     - 20,444 cells, 1,309 um2, 7.50%

Open
----

- Hold buffers at 7.50% of the cell area, over the 7% target. Of 20,444, 13,478 pad the
  traversal and result inputs for the shift mode.
- The slice pins still arrive about 45 ps after the 330 ps of the budget on these
  estimates; the routed figures are in ``top_route_1``.
- Not checked here: fresh-session insertion and timing at SS and FF on this database
  (the files in ``build/top/4_cts/*_ss.txt`` and ``*_ff.txt`` are of an earlier trial).
