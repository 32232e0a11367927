Top, whole sign-off of the final stage that takes out unneeded hold cells
=========================================================================

``signoff run signoff/hgs_top.toml --record -j 6`` (folder ``build/signoff/hgs_top``) at commit
``9d6bdcd``, on ``top_final_30`` (``runs/top_final_30.rst``) and the slice of
``slice_signoff_8``, beside clean-clone CI runs during its first hour and three quarters. It ran for
2 hours 20 minutes and ends::

    SIGNOFF OPEN hgs_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record


.. list-table::
   :header-rows: 1

   * - check
     - ``top_signoff_13`` (``top_final_24``)
     - ``top_signoff_14`` (``top_final_30``)
   * - slack, both modes, every corner
     - setup +29.3 ps at SS, hold +5.8 ps
     - setup +32.4 ps at SS, hold +5.8 ps (at FF; +6.2 ps at SS, +11.8 ps
       at TT)
   * - clocks, port skew SS / TT / FF (limit 35.45 ps)
     - 48.1 / 44.8 / 40.9 ps
     - 40.4 / 34.7 / 33.4 ps (52.5 / 44.2 / 39.7 on ``top_final_18``)
   * - clocks, clock slew at TT (limit 60 ps)
     - met
     - met, 44.6 ps
   * - electrical, slew over 320 ps at SS / TT / FF
     - 42 / 27 / 23 pins, worst 499.8 ps
     - 36 / 20 / 17 pins, worst 413.1 ps (44 / 24 / 18 and 431.5 ps on
       ``top_final_18``)
   * - ir, static drop (limit 2%)
     - 1.86% / 1.67%
     - 1.86% / 1.67%
   * - power, typical corner, workload run
     - 1,346 mW
     - 1,345 mW
   * - routing, drc, lvs, grid, levels, gatesim, mutants, audits, design,
       bench, equivalence, rtl, coverage, crossings, placement, size, macros
     - pass
     - pass

The electrical and clocks misses are listed in ``signoff/pending``. Port skew now misses only at
SS, at an early traversal lane of slice 1 (216 of 12,810 port registers over), where the
writeback lanes no longer stand out. Every slew miss at TT and FF but four and two is on a wire
across the north band to a writeback station's data pin, for the reason given in
``runs/top_route_32.rst``; the spine nets that held the worst slew of ``top_signoff_13`` no longer
miss. The figures equal those of the probe in ``runs/top_final_30.rst`` for slew; its port skew,
taken against the port registers' own mean, read 34.0, 33.5 and 35.8 ps.
