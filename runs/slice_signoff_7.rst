Slice, whole sign-off with restore's readout in turn: SIGNOFF PASS
==================================================================

The slice was laid out again from synthesis at the RTL of commit ``a02f404``, whose restore takes
complete warps in turn from the warp after the last one read (run ``slice_route_5``: 0 router
markers, setup +14.9 ps and hold +4.6 ps in the flow's own view at SS). The round robin adds 64
registers (the mark of the warps after the last one read, and its copy for a readout that the
link cuts at its fourth beat) and one level of selection ahead of the register files' read
address, and the slice met timing without any other change.

``signoff run signoff/hgs_slice.toml --record -j 4`` (folder ``build/signoff/hgs_slice``, which
the top's ``levels`` check reads) at commit ``dec3378``, beside the top's layout runs, took 58
minutes and ends::

    SIGNOFF PASS hgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench now holds the slice's fairness test (warps 24 to 31 complete together while warps 0 to 5
come at full rate), which failed on the RTL of ``196015b`` with no readout of warps 25 to 31 in 600
cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_signoff_6``
     - ``slice_signoff_7``
   * - setup slack at SS
     - +23.4 ps
     - +23.9 ps
   * - hold slack at FF
     - +0.5 ps
     - +3.7 ps
   * - cell area
     - 15,288.5 um2
     - 15,129.9 um2
   * - power
     - 296.2 mW
     - 296.9 mW
   * - synthesized cells
     - 72,895
     - 72,790

The die stays at 204.768 x 170.64 um. DRC ran its sample of 76 of the 378 windows, as every run
does.
