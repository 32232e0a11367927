Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults that they could show. A second reading of the plan against the
requirements added cases R2-1 to R2-4. The table keeps each finding with its
failing case, the fix now in the specification, and the test or run that
covers it. A test named here is a run of the slice testbench (``slice:``) or
of the top testbench (``top:``), by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Group 5 on lanes 0 to 3 and group 9 on lanes 4 to 7 for 8 beats, with
       bank = lane, puts both groups in every beat (16 runs of 4 where 2 runs
       of 32 are possible). Lane ``l`` carrying group ``l`` gives 64 runs of 1.
     - high
     - Ingress stores lane ``l`` of beat ``b`` in bank ``(l+b) mod 8``, and
       dispatch sends each bank's ``k``-th record in beat ``k``. Both windows
       then leave in exact group order. A 64-record staging buffer that gives
       exact order for every window is not taken, since its selection logic
       would put a slice past the cell count that one level can be signed off
       at on this machine.
     - ``slice: test=directed``, model tests of the dispatch schedule
   * - DR-2
     - 1,024 records, then traversal waits for results. A network that steps
       only on input beats keeps 3 to 5 windows inside, their warps never
       complete and the unit deadlocks.
     - high
     - Windows enter whole from the key buffer, and the network advances on
       empty windows while it holds a real one. Empty windows are dropped at
       dispatch.
     - ``slice: test=flush``, ``top: test=drain``
   * - DR-3
     - A result credit returns 8 cycles after it is spent, so a 2-beat buffer
       caps restore at 2 beats a cycle. After ready drops 6 beats still
       arrive.
     - high
     - 9-beat result buffer, full rate at 9 credits on dispatch and 12 on
       writeback, and room for the beats in flight (see R2-1).
     - ``slice: test=credits``, ``top: test=credits``, the workload runs (no
       run measures the writeback rate at 12 credits)
   * - DR-4
     - One result beat completes warps 3 and 7. The second waits for the read
       ports and leaves after 14 cycles, against 12.
     - medium
     - Bypass of the empty buffer and write stage, and a lone warp in 8
       cycles. Complete warps are read in turn from the warp after the last
       one read, and the second of two that complete together leaves in 12.
     - ``slice: test=latency`` (figure ``restore_latency_cycles``)
   * - DR-5
     - Both resets released together: the configuration lands about 10 core
       cycles after the credit counters loaded it. After a core reset alone the
       core copy disagrees with the registers, and a counter read during the
       reset waits forever.
     - high
     - The core copy resets to the register defaults and is refreshed after
       the reset. ``trv_ready`` and the links wait for it. A synchronized
       core-in-reset flag, held for 8 core cycles after the reset, ends such a
       read at once with 0.
     - ``top: test=core_reset``, which also reads ``STATUS`` and the counters
       during the reset, and the four-state reset check ``make xcheck-top``
   * - DR-6
     - Warp 5 holds 32 results and waits for writeback credits. A 33rd result
       is written over a good one before the counter sees it. A clear from
       ``hclk`` can also lose an error set during the clear.
     - medium
     - The count is checked before the write, the result is dropped, and
       ``ERR_EXTRA`` or ``ERR_BUSY`` is set. The clear crosses as a toggle
       and an error in the same cycle wins.
     - ``slice: test=errors``, ``top: test=errors``
   * - DR-7
     - Slice port registers 60 ps later than the stations at FF need about 3
       hold buffers on each of 6,400 bits, 11% of the top's cell area against
       7%.
     - high
     - Station and slice port registers within 25 ps at SS and FF, station
       subtrees built like the slice's tree, SRAM clocks ahead of the flops,
       write masks tied high.
     - ``make flat-timing`` at FF and ``make check-targets-slice
       check-targets-top`` (runs ``slice_route_6``, ``top_final_30``). FF
       hold is met in flat timing (+5.6 ps), and hold buffers are 5.10% of
       the slice's cell area and 5.93% of the top's, both within the 7%
       allowed. Port stations up to 56.0 ps at FF and slice stations up to
       26.6 ps at FF from the port registers' mean stay open at the top
       (``port_register_offset``). The port stations are clocked early or
       late on purpose, for hold at the input ports and for the wires across
       the north slices
   * - DR-8
     - 18,000 scan flops and buffers make about 12,500 um2 of cells, which at
       63% needs 31,000 um2, against 27,200 planned. Upright macros face only
       east or west, and 24 of them need 806 um of pin frontage.
     - high
     - Slice outline from the first synthesis at 63%, macros upright in
       columns facing logic channels.
     - Run records ``slice_synthesis_1`` and ``slice_route_2``, and ``make
       check-floorplan``
   * - DR-9
     - 6,568 east pins on a 280 um spine at 60% of the M4 and M6 tracks give
       6,125 places, 443 short.
     - medium
     - Spine height derived from the east pins (Plan, Floorplan).
     - Runs ``top_place_6`` (no global-route overflow) and ``top_route_7``,
       whose detailed route closes with no marker once the M6 supply straps
       end 3 um inside the east edge (``top_route_6`` left 31 markers where
       pins stood under a strap's end)
   * - DR-10
     - 724 to 770 um from the corner to slice 1's clock pin takes 310 to 350
       ps in RVT, against 250 ps budgeted.
     - medium
     - 330 ps of arrival on M6 and M7 with an SLVT trunk and LVT branches,
       280 ps in the slice, 610 ps in all.
     - ``make clock-budget`` (runs ``slice_cts_1``, ``top_final_30``): the
       slice pins arrive at 320.1 to 324.7 ps at SS, and inside the slice of
       ``slice_route_6``, with a fixed delay at its clock root, 274.9 to 275.5
       ps to the flops and 252.2 to 252.8 ps to the SRAM clock pins, all
       within 15 ps of the budget; the latest sink at 623.9 ps
   * - DR-11
     - A slice draws 78 to 118 mW, 3 to 4 W/mm2. The top's drop then comes
       to 1.5 to 2.3%, against its share of 1.5%.
     - medium
     - Slice 0.5%, top 2.0%, M7 straps sized for 160 mA per slice, bumps on
       a 40 um pitch per rail.
     - ``signoff`` ir at each level with the bump sources. The slice reads
       0.32% (``slice_signoff_4``). The top read 3.99% and 4.72% with its own
       cells alone on its first grid (``top_signoff_3``), and 2.95% and 3.49%
       with the slices' power counted on the reworked grid
       (``top_signoff_4``), 2.23% and 2.70% with M8 and M9 at their
       densest (``top_signoff_9``), and 1.78% and 2.07% with M7 straps over
       the lines where sign-off joins each slice's current to its supply pins
       (``top_final_13``), VSS then open at a cell on the west edge; with
       M5 pieces at the die's west and east edges in the slice station bands,
       1.86% and 1.41%, both within 2.0% (``top_signoff_11``), and 1.86% and
       1.61% on the layout of the new RTL (``top_signoff_12``)
   * - R2-1
     - At 8 records a cycle the one-window key buffer is full when a window
       starts to drain. When dispatch stops the network, the 6 beats in flight
       after ready drops find no room and up to 48 keys are lost. A complete
       window can also wait 7 cycles for the network's next window slot.
     - high
     - The key buffer holds three windows (24 beats), and ``trv_ready`` falls
       while fewer than 7 beats of room are left.
     - ``slice: test=workload``, ``slice: test=credits``
   * - R2-2
     - The sub-core's dispatch buffer is full and the unit's count is 0.
       ``core_rst_n`` pulses alone, the count reloads to 9, and 9 beats go
       into a full buffer. On the result link the sub-core sends during the
       reset, the result is lost and its credit never returns.
     - high
     - Each credit link has an ``up`` signal each way. Counts clear while the
       link is down, beats and credits in flight are discarded, and the
       receiver gives its free space again when the link comes up
       (Interface, Credit links).
     - ``slice: test=links``, ``top: test=links``, ``top: test=core_reset``, model tests of
       the credit links
   * - R2-3
     - Warp 5 has 31 results written. Its last result waits in bank 0's
       write queue behind six others, while the warp is already counted
       complete, so its read returns an older value for lane 0.
     - high
     - A second count per warp, advanced at the store write, starts the
       readout. The early count still catches the 33rd result.
     - ``slice: test=conflict``
   * - R2-4
     - A write in the first ``hclk`` cycle in which ``hresetn`` is high
       completes with OKAY while the register file is still held in reset by
       a synchronizer, and is lost.
     - medium
     - ``hresetn`` is synchronous to ``hclk``, as AHB requires, and the
       register file uses it directly, so it leaves reset with the pin.
     - ``top: test=hreset``
