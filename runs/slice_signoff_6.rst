Slice, whole sign-off with the rows inside the outline: SIGNOFF PASS
=====================================================================

``signoff run signoff/hgs_slice.toml --record -j 4`` (default folder ``build/signoff/hgs_slice``,
which the top's ``levels`` check reads) at commit ``196015b``, on the slice routed again with its
rows one row inside the outline at the pin edge and the edge opposite it (run ``slice_route_4``).
The outermost rails had stood half outside the outline, and the grid's via stacks from them to the
M5 straps up to 23 nm outside; the top's router, which sees only the abstract, had drawn an M5 wire
36 nm from slice 1's edge, where sign-off's DRC found two M5.S.2 markers (``top_signoff_9``). A
check of the new GDS with KLayout's Python found no shape of any layer outside the outline. The
run took about 40 minutes beside the top's layout runs and ends::

    SIGNOFF PASS hgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``slice_signoff_5``
     - ``slice_signoff_6``
   * - setup slack at SS
     - +24.4 ps
     - +23.4 ps
   * - hold slack at FF
     - +4.5 ps
     - +0.5 ps
   * - cell area
     - 15,198.8 um2
     - 15,288.5 um2
   * - core area
     - 34,941.6 um2
     - 34,831 um2
   * - power
     - 297.4 mW
     - 296.2 mW

The die stays at 204.768 x 170.64 um (the die-area goal, 34,942 um2, is met). Hold at FF keeps
only 0.5 ps, which the top's flat timing reads with the slices' own netlists too (``flat_timing``
in ``targets.mk``); no slice endpoint misses there.
