Top final stage: hold cells that the routed layout does not need, spine nets buffered midway, the north writeback lanes moved
=============================================================================================================================

Final-stage runs ``top_final_26`` to ``top_final_30``, all on the routed top of ``top_route_32``
(``runs/top_route_32.rst``) with the slice of ``slice_route_6``. The layout carried to the whole
sign-off run ``top_signoff_14`` (``runs/top_signoff_14.rst``) is ``top_final_30``, made by
``make final-top`` at commit ``3beae32``, shown in ``runs/top_final_30.png``; the same stage run
from a copy of the routed database beforehand gave an identical DEF. The clock tree, the
placement and the routes of the route stage are those of ``top_final_24``, so the slices'
insertion and the clock pins stand as there (320.1 to 324.7 ps at the slice clock pins, 274.9 to
275.5 ps to the flops and 252.2 to 252.8 ps to the register files at SS, latest sink 623.9 ps).

Slew and port skew figures marked *probe* come from OpenROAD's own extraction and timing of the
final DEF, with the via resistances that sign-off sets, run outside the project as a diagnostic;
on ``top_final_20``, ``top_final_24`` and ``top_final_30`` it gave sign-off's slew exactly. Its port skew is taken
against the port registers' own mean, which stands 4 to 6 ps earlier than sign-off's: on
``top_final_24`` it read 52.5, 50.4 and 47.2 ps at SS, TT and FF over the port stations'
registers where ``top_signoff_13`` read 48.1, 44.8 and 40.9 ps.

Why the hold cells grew on ``top_final_24``
-------------------------------------------

The hold cells of each stage were traced to the register pin or port that they serve. With the
slice's clock root delay, the tree stage's repair put 7,471 cells ahead of the traversal port
stations' data pins, against 1,524 with the slice views of ``slice_route_5`` and the same top
flow. The tree stage aims each tap's registers at SS only. At SS the west stations stood about
41 ps before the registers' mean with either slice view; at FF they came 26.8 ps before it in
the stage's placement estimate, against 34.1 ps with the earlier views. Their inputs count from
that mean, so 2,890 ends missed hold behind the tree (1,017 before). The repair on the route
stage's global routes then put in 8,008 cells for 7 ends that missed hold:
the repair pads ends that meet hold narrowly as well. On the routed layout's extraction most of
those ends meet hold far above the margin: the traversal port stations' data pins met hold by
36 ps at FF on average in ``top_signoff_13``.

Repairs of the final stage
--------------------------

- **unhold**: a hold cell goes where its output keeps ``HOLD_KEEP_PS`` (10 ps) plus twice the
  cell's own delay at FF plus 5 ps of hold, with the repair's view of the core inputs, at most
  one cell of a chain of hold cells a round, in four rounds with the timing updated between
  them. Cells within 20 um of the outer corners of the port station columns stay.
- **mid**: a BUFx6f halfway between driver and load on each spine net of 100 um and more, not
  across a slice's band, whose load the flow's extraction reads over the slew limit (25 nets).
  These are the nets from the dispatch stations that the route had laid up to 122 um along M2
  behind a buffer at one end, and that held sign-off's worst slew (499.8 ps in
  ``top_signoff_13``).
- **skew**: a late lane's launch hold now counts only the paths to registers that its delay cell
  does not clock, since the paths among those move at both ends. The shared cells above the
  north-west and north-east writeback lanes (47.0 and 47.5 ps at SS) had been kept at 26.8 and
  25.7 ps of hold on the scan paths inside the lanes and into their stations' control registers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router markers
     - hold cells out
     - slew over 320 ps, SS / TT / FF (probe)
     - port skew SS / TT / FF (probe)
   * - ``top_final_24``
     - (the layout before)
     - 0
     - \-
     - 42 / 27 / 23, worst 499.8 ps
     - 52.5 / 50.4 / 47.2 ps
   * - ``top_final_26``
     - mid, unhold everywhere
     - 0
     - 9,105
     - 28 at SS, worst 395.2 ps
     - not read
   * - ``top_final_27``
     - and lanes judged by the paths outside them
     - 35, at the outer corners of the traversal and east port station columns
     - 9,072
     - not read
     - FF 43.8 ps
   * - ``top_final_28``
     - and no hold cell taken within 20 um of those corners
     - 0
     - 5,980
     - 20 / 11 / 11, worst 396.8 ps
     - 51.6 / 46.7 / 43.8 ps
   * - ``top_final_29``
     - as 28 with 30 um
     - 0
     - 4,859
     - not read
     - not read
   * - ``top_final_30``
     - as 28, with a lane's inside taken as every register below its delay cell
     - 0
     - 5,841
     - 36 / 20 / 17, worst 413.1 ps
     - 34.0 / 33.5 / 35.8 ps

The wires across the north band vary from run to run as the final route takes up the nets that
the repairs change, and ``top_final_30`` reads more of them over the limit than
``top_final_28``. Of the misses of ``top_final_30`` all but four at TT (338.1 ps at most) and
two at FF are on such wires to a writeback station's data pins.

Figures of ``top_final_30``
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_24``
     - ``top_final_30``
   * - router markers
     - 0
     - 0
   * - final stage timing at SS (setup) and FF (hold)
     - +31.1 / +5.8 ps
     - +12.1 / +5.8 ps
   * - flat setup at SS / hold at FF, both modes
     - +23.7 / +3.2 ps
     - +23.1 / +5.6 ps
   * - hold buffers, top
     - 7.72% (22,975 cells)
     - 5.93% (17,134 cells)
   * - SLVT cells, top
     - 14.7%
     - 13.1%
   * - port stations / slice stations from the port registers' mean, SS
     - 54.4 / 24.3 ps
     - 54.5 / 24.2 ps
   * - port stations / slice stations from the port registers' mean, FF
     - 56.1 / 26.6 ps
     - 56.0 / 26.6 ps

The flat timing and clock figures are from ``make flat-timing clock-budget check-targets-top``
on ``top_final_30``; the port station figure of that check is the early traversal and result
lanes, which hold at their inputs keeps early.
