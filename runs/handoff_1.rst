Hand-off views of the closure layout
====================================

``make handoff check-handoff-sdc`` at commit ``5f66438`` on the layouts of ``slice_route_4`` and
``top_final_13`` (90 s at 4 threads, 1.4 GB under ``build/handoff``). Lines of its log::

    merged gds: hgs_slice placed 4 times in hgs_top, 1456873 instances and 1229792 shapes of its own, as in /work/main/build/slice/5_route.gds
    join netlists: build/handoff/hgs_top_with_slices.v, 2 modules
    PASS handoff sdc top func ss: 36 commands read on the routed design without a warning, clocks core_clk hclk
    PASS handoff sdc top shift ff: 38 commands read on the routed design without a warning, clocks core_clk hclk

All 12 standalone constraint files (each level, mode and corner) were read alone on their routed
level with no unmatched object. The merged GDS is the one that sign-off's DRC and LVS judged in
``top_signoff_10``, and the abstract and timing views are those that its levels check judged.

The standalone files write each port delay as a number against the clock port. The project's
constraints count from a reference register's clock pin, and the timer credits the clock path
that the output's register shares with that reference. A number cannot carry that credit, so the
standalone top constraints read outputs 5.8 to 32.3 ps worse at SS than the project's own (as
measured on the layout of ``top_final_9``; inputs match exactly). They are pessimistic, never
optimistic. Not run: ``make signoff`` from a fresh clone.
