Slice, first placement
======================

The slice of the first synthesis (Slice, first synthesis at full size) was
floorplanned and placed with ``make place-slice`` at commit ``4eb6afd``, on 8
threads in about 40 s. Timing is the placed estimate at SS with ideal clocks,
scan flops, clock gates, 5% derates and 21 ps of setup uncertainty. Nothing
was routed, so there is no DRC count, and hold before the clock tree says
little.

.. image:: slice_placement_1.png

The 24 register files stand in six columns from the north edge: the store's
banks 0 to 3 face channel A (ingress) from the west edge column and the first
back-to-back pair, banks 4 to 7 face channel B (merge network and dispatch)
from that pair and the second, and restore's eight face channel C from the
second pair and the east edge column. The channels are 28.0, 68.4 and 48.7 um
wide, in proportion to their units' cell area with 28 um at least. The hatched
strips are the half-density keep-outs at the macros' pin edges. All 3,254
signal pins are on the south edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before setup repair
     - Placed
   * - setup WNS / TNS at SS
     - -52.3 ps / -512.8 ps
     - +16.3 ps / 0
   * - hold, ideal clocks
     -
     - +24.3 ps
   * - cells, without 4,441 taps
     -
     - 94,579
   * - cell area, without taps and macros
     -
     - 15,237 um2
   * - utilization (cells, taps and macros over the core)
     - 62.8% at the floorplan
     - 68.8%
   * - Vt mix (RVT, LVT, SLVT)
     -
     - 75.1%, 15.0%, 9.9%
   * - global-route overflow
     -
     - 0
   * - scan
     -
     - 22,307 flops in 8 chains of 2,788 or 2,789; scan_en reaches its 22,389 SE
       pins through 16 levels of buffers, at most 25 loads a net

"Before setup repair" is the state after the timing-driven global placement,
the port buffers and design repair, where the worst path ended at dispatch's
``dsp_first[6]``. The setup repair on the legal placement was added after an
earlier netlist of the same RTL gave -55 ps, and -117 ps once the keep-out
strips moved its cells, from unsized cells (an INVx1 driving 11 fF, an AO32x1
at 123 ps of slew). That says more about the sizing than about the RTL, and
with the repair the same netlist met.

The cells grew by 15% over the synthesized area with scan flops: the
timing-driven placement took 11.5% for buffers and sizes, the 3,151 port
buffers 2%, and the repairs the rest. The placed slice is
therefore at 68.8%, past the 63% +- 3 that the floorplan check holds the
placed DEF to. The outline follows the plan's derivation, which counts the
synthesized area. Holding 63% at placement would need about 205 x 171 um
((15,367 + 6,741.5) / 0.63 = 35,092 um2).

Worst paths
-----------

::

  u_restore.in_thread[75] to u_restore.write_en[3]                      +16.3 ps
  u_merge...g_step[5].g_lane.u_stage.keys_out[25] to
    u_dispatch.g_half[0].g_bank[2].entries[4][2]                        +19.8 ps
  u_dispatch.read_rank[4][2] to u_dispatch.data_lanes[0]                +21.2 ps

The worst runs from restore's result port register through 19 cells of the
scatter and count logic (600 ps) to a bank's write enable. It meets, but with
little room for the clock tree's skew and the routed wires. The worst clock gate enable, into dispatch's queue gates,
meets by 144.5 ps with ideal clocks. The tree clocks each gate ahead of the
registers behind it, which takes that depth from the enable's path.

Congestion
----------

::

  Layer   Resource   Demand   Usage (%)
  M2      748302     146373   19.56%
  M3     1179607     485531   41.16%
  M4      892206     288549   32.34%
  M5     1069471     381040   35.63%
  M6      737010     195884   26.58%
  Tightest area (38.8, 66.1) (41.0, 68.4) um: 119% of what detailed routing
  can fill; 11.8% of the die is above 100%.

The tightest spot lies over the first back-to-back pair, where wires between
channels A and B cross the macros on M5 and M6 alone. Not run: the clock tree,
routing, hold at FF and the sign-off timing with extracted parasitics.
