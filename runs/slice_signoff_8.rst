Slice, whole sign-off with a fixed delay at the clock root: SIGNOFF PASS
=======================================================================

The slice was laid out again from its placement of ``slice_route_5`` with one LVT BUFx16f between
the clock pin and the tree's root buffer, and 10 ps of hold kept in hand at global route (run
``slice_route_6``, commit ``b35b158``: 0 router markers, setup +24.8 ps and hold +5.6 ps in the
flow's own view). In the slice's own routed view the insertion is 281.0 ps to the flops and
257.9 ps to the register file clock pins at SS, 17.6 ps more than in ``slice_route_5``, with 55.2
ps of skew.

``signoff run signoff/hgs_slice.toml --record -j 4`` (folder ``build/signoff/hgs_slice``, which
the top's ``levels`` check reads) at commit ``b35b158``, beside the top's layout runs, took 56
minutes and ends::

    SIGNOFF PASS hgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start at commit ``393fa06`` stopped in the gate simulation, whose netlist reader found
the delay cell and its output net under one name; the net was renamed and the run started
again.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_signoff_7``
     - ``slice_signoff_8``
   * - setup slack at SS
     - +23.9 ps
     - +30.9 ps
   * - hold slack at FF
     - +3.7 ps
     - +4.3 ps
   * - cell area
     - 15,129.9 um2
     - 15,240 um2
   * - power
     - 296.9 mW
     - 297.3 mW
   * - synthesized cells
     - 72,790
     - 72,790

The die stays at 204.768 x 170.64 um. Hold buffers take 5.10% of the cell area (4.47% before),
for the larger hold margin at global route.
