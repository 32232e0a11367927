Slice, whole sign-off: SIGNOFF PASS
===================================

``signoff run signoff/hgs_slice.toml --record -j 4 --out build/so/slice_full`` on the slice
built from a clean build folder at commit ``c354fa0`` (RTL of the freeze, ``0d87c4c``; the
slice's layout equals ``slice_route_3``). The run took 56 minutes on its own, with the top's
layout flow running beside it, and ends::

    SIGNOFF PASS hgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the checks, in the order they finished:

.. code-block:: text

    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  crossings    2 of 2 items passed, 350 s
    PASS  macros       7 of 7 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  bench        14 of 14 items passed, 721 s
    PASS  electrical   19 of 19 items passed, 878 s
    PASS  slack        36 of 36 items passed, 880 s
    PASS  corners      11 of 11 items passed, 880 s
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  power        3 of 3 items passed, 1301 s
    PASS  routing      6 of 6 items passed, 1420 s
    PASS  rtl          6 of 6 items passed, 1549 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  gatesim      22 of 22 items passed, 1983 s
    PASS  drc          3 of 3 items passed, 2680 s
    PASS  mutants      2 of 2 items passed, 2981 s
    PASS  exceptions   3 of 3 items passed, 3320 s
    PASS  clocks       10 of 10 items passed, 3322 s
    PASS  constrained  19 of 19 items passed, 3322 s
    PASS  sdc          20 of 20 items passed, 3324 s
    PASS  goals        2 of 2 items passed, 0 s

Figures that the run wrote (``runs/signoff.csv``): setup slack +24.4 ps at SS, hold slack
+4.5 ps at FF, 96,998 timed endpoints, one exception with no endpoint excepted, 297.4 mW,
cell area 15,199 um2 on 34,942 um2, 72,895 synthesized cells, 8,000 records per 1,000 cycles
(also at the minimum of 9 credits), restore latency 12 cycles (8 for a lone warp).

What the command notes and does not judge, as it printed:

- drc ran its deck on 76 of the die's 378 windows; 66,414 markers in 11 rules that the kit's
  own cells break too were not judged.
- lvs: the kit has no LVS deck; the GDS's metal and vias were traced to the cells' pins, and
  the register files, which have no layout, were taken as their LEF pins.
- slack: paths through the register files rest on their typical-only views and are estimates.
- power and IR drop count the register files only through what their Liberty states; the IR
  check fed the grid at its 96 M6 pin shapes per net.
- equiv and rtl compared with ``scan_en`` = 0, leaving the scan outputs out.
- mutants: three survivors, all named in the run's log (a dispatch lane compare and two
  merge-network advance terms); the counts meet the specification's limits.
- antenna is not applicable: the kit has no antenna rules.

Next: the top's whole run, on its routed design.
