Top, laid out again with the slice's clock root delay: insertion budget met, slew and hold buffers not
======================================================================================================

Runs ``top_route_31`` to ``top_route_33`` (the top flow at 8 threads) and the final-stage runs
``top_final_21`` to ``top_final_25``, all on the slice of ``slice_route_6``
(``runs/slice_signoff_8.rst``), whose tree has one LVT BUFx16f at its root. The layout carried to
the whole sign-off run is ``top_final_24`` (flow of commit ``74d6605``), shown in
``runs/top_final_24.png``. ``top_route_33`` and its final stage, made by ``make final-top`` at
that commit, gave a final DEF identical to that of ``top_final_24``.

Slice insertion
---------------

Flat timing of ``top_final_24`` (``make flat-timing clock-budget``) measures each slice's
insertion at 274.9 to 275.5 ps to its flops and 252.2 to 252.8 ps to its register file clock
pins at SS, against the Plan's 280 and 250 ps +/- 15 (257.0 to 257.4 and 234.4 to 234.9 ps on
``top_final_20``). The slice clock pins arrive at 320.0 to 324.8 ps, the latest sink at 624.0 ps
from the corner pin (601.7), and skew is 55.2 ps in a slice and 78.1 ps across the unit at SS
(53.6 and 86.4).

Slew on the nets across a slice's band
--------------------------------------

The flow's extraction and sign-off's give a net the same total resistance and capacitance; for
the worst pin of ``top_signoff_12`` (a 175 um wire in the channel between the north slices, on
M3) 6,213 against 6,227 ohm and 40.4 against 41.5 fF. The flow's extraction spreads the
capacitance along the wire in 132 pieces, sign-off's in 24, with most of it at the far end, so
the slew there is 348.0 ps in the flow's timing and 516.8 ps in sign-off's. Extracting the same
DEF with OpenROAD's own extraction and the via resistances that sign-off sets, outside the flow,
gave sign-off's 44 pins and 516.8 ps exactly, and both timers' default delay calculation gave the
same slew on the flow's parasitics (348.0 and 347.9 ps). Over all 14,114 pins of ``top_final_20``
above 150 ps in the flow's view, sign-off's slew is 0.93 to 0.96 of the flow's on average for nets under 150 um of wire, and up to 1.75 times
the flow's for nets of 175 um and more: the nets that cross a slice's band.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router markers
     - slew over 320 ps at SS in that extraction
   * - ``top_final_20``
     - (the layout before)
     - 0
     - 44 pins, worst 516.8 ps
   * - ``top_route_31``, ``top_final_21``
     - M3 in the channels cut by 90% in global routing; drivers of nets of 150 um and more grown
       in the final stage
     - 39 at the route, 44 at the final stage, all at the east result corner (x 375 to 381 um,
       y 442 um)
     - 52 pins, worst 440.3 ps
   * - ``top_route_32``, ``top_final_22``
     - keep-outs at the east result corners too
     - 0
     - 36 pins, worst 483.6 ps: buffers put after logic drivers of spine nets, then routed 122 um
       on M2
   * - ``top_final_23``
     - double spacing on M6 and M7 for the 102 nets across a band still over 180 ps
     - some 2,000 after 12 passes; stopped
     - not extracted
   * - ``top_final_24``
     - drivers grown only on nets across a band
     - 0
     - 42 pins, worst 499.8 ps
   * - ``top_final_25``
     - and the flow's own slew and load repair (design)
     - 22
     - not extracted; setup -6.7 ps in the flow's view

Two stopped routes are not counted: drivers grown on the route stage's global routes (about
2,600 cells) left 465 and 549 markers after 17 passes and more, and double spacing for all 2,656
nets across a band filled 27% of the die over its global routing capacity.

In ``top_final_24`` 26 of the 42 pins are still on the wires across the north band to the
writeback stations; behind a BUFx16f driver, whose own slew is 20 ps, such a wire of 175 to 190 um
on M7 still read 325 to 440 ps in that extraction (``top_final_21``), most of its capacitance
being coupling to the parallel wires beside it. Fifteen are spine nets routed up to 122 um along M2
near the dispatch and slice 3's stations (x 275 to 300 um, y 221 to 227 um), over 320 ps in the
flow's own view too (25 slew misses after the final stage), and one is at the register file. Sign-off's figures are in
``runs/top_signoff_13.rst``.

Hold buffers
------------

Hold buffers take 7.72% of the top's cell area in ``top_final_24`` (22,975 cells), against less
than 7% and 4.33% on ``top_final_20``. The repair behind the clock tree met 2,890 hold misses
(1,197 before, worst -31.8 ps against -20.3) and put in 15,365 cells (9,857), and the repair on
the route stage's global routes 8,008 (1,681). The classes that grew are the dispatch output
ports' buffers (966 to 2,810 hold cells ahead of them), the result port stations' data inputs
(835 to 1,799) and the traversal slice stations (408 to 884). The slice is 17.5 ps later inside
at SS and 11 ps at FF; which paths that moved was not found. The miss is listed under
``top_hold_buffers``.

Figures of ``top_final_24``
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_20``
     - ``top_final_24``
   * - router markers
     - 0
     - 0
   * - final stage timing at SS (setup) and FF (hold)
     - +30.5 / +6.6 ps
     - +31.1 / +5.8 ps
   * - flat setup at SS, functional
     - +14.9 ps
     - +23.7 ps
   * - flat hold at FF, functional and shift
     - +3.6 ps
     - +3.2 ps
   * - hold buffers, top / slice
     - 4.33% / 4.47%
     - 7.72% / 5.10%
   * - SLVT cells, top
     - 7.4%
     - 14.7%
   * - insertion to the slices' flops / register files at SS, mean
     - 257.0 to 257.4 / 234.4 to 234.9 ps
     - 274.9 to 275.5 / 252.2 to 252.8 ps
   * - port stations from the port registers' mean, SS / FF
     - 64.3 / 55.9 ps
     - 54.4 / 56.1 ps
