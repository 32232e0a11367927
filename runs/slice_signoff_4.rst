Slice, whole sign-off at the current RTL: SIGNOFF PASS
======================================================

``signoff run signoff/hgs_slice.toml --record -j 3`` (default folder ``build/signoff/hgs_slice``,
which the top's ``levels`` check reads) at commit ``eb6c85e``: the RTL with its checks starting
at the first reset (``575dfef``), the slice's layout, views and netlists byte for byte those of
``slice_signoff_3``. It took 118 minutes, beside a clean-clone CI run and the top's constraint
audits. It ends::

    SIGNOFF PASS hgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed with the item counts of ``slice_signoff_3`` (lvs 7, equiv 6, electrical 19,
slack 36, gatesim 22, drc 3, mutants 2, sdc 20, constrained 19, clocks 10 and the rest), and
the figures in ``runs/signoff.csv`` are unchanged (setup +24.4 ps at SS, hold +4.5 ps at FF,
297.4 mW). The notes are those of ``slice_signoff_3``: no LVS deck in the kit (metal and vias
traced to the cells' pins), the register files as their LEF pins and typical views, equivalence
at ``scan_en`` = 0.

With it, ``signoff run signoff/hgs_top.toml --only levels`` finds the slice's run PASS on the
same GDS and RTL (``build/so/top_levels``: pass hgs_slice).
