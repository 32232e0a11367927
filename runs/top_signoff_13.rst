Top, whole sign-off of the layout with the slice's clock root delay
==================================================================

``signoff run signoff/hgs_top.toml --record -j 6`` (folder ``build/signoff/hgs_top``) at commit
``74d6605``, on ``top_final_24`` (``runs/top_route_32.rst``) and the slice of
``slice_signoff_8``, beside a clean-clone CI run for its first hour. It ran for 2 hours 36 minutes
and ends::

    SIGNOFF OPEN hgs_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - check
     - ``top_signoff_12`` (``top_final_20``)
     - ``top_signoff_13`` (``top_final_24``)
   * - slack, both modes, every corner
     - setup +33.6 ps at SS, hold +6.5 ps
     - setup +29.3 ps at SS, hold +5.8 ps
   * - clocks, port skew SS / TT / FF (limit 35.45 ps)
     - 45.5 / 38.2 / 37.7 ps
     - 48.1 / 44.8 / 40.9 ps (52.5 / 44.2 / 39.7 on ``top_final_18``)
   * - clocks, clock slew at TT (limit 60 ps)
     - 60.2 ps on 5 pins
     - met
   * - electrical, slew over 320 ps at SS / TT / FF
     - 44 / 21 / 11 pins, worst 516.8 ps
     - 42 / 27 / 23 pins, worst 499.8 ps (44 / 24 / 18 and 431.5 ps on
       ``top_final_18``)
   * - ir, static drop (limit 2%)
     - 1.86% / 1.61%
     - 1.86% / 1.67%
   * - power, typical corner, workload run
     - 1,340 mW
     - 1,346 mW
   * - routing, drc, lvs, grid, levels, gatesim, mutants, audits, design,
       bench, equivalence, rtl, coverage, crossings, placement, size, macros
     - pass
     - pass

The electrical and clocks misses are listed in ``signoff/pending``. Slew on the nets across a
slice's band stays over the limit behind the final stage's strongest drivers, for the reason
given in ``runs/top_route_32.rst``; 15 of the 42 pins are spine nets routed up to 122 um on M2
that the flow's own timing also reads over the limit. Port skew is worst at the north-west
writeback lanes of slice 2 (1,404 of 12,810 port registers over at SS).
