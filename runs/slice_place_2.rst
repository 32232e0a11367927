Slice, second placement: slew limit
===================================

The first placement (Slice, first placement) ended at 68.8% utilization, past
the 63% +- 3 that the floorplan check allows on the placed DEF. Of the 15%
that the cells grew over the synthesized area, 11.5% went in the
timing-driven global placement, into buffers for the SDC's 120 ps slew limit.
That limit was our own choice and sat well under the cells' 320 ps.

We placed the first floorplan again with only the slew limit changed:

.. list-table::
   :header-rows: 1

   * - Slew limit
     - Growth in global placement
     - Utilization placed
     - Setup WNS at SS
   * - 120 ps
     - +11.5%
     - 68.8%
     - +16.3 ps
   * - 160 ps
     - +7.7%
     - 67.0%
     - +23.2 ps
   * - 200 ps
     - +6.2%
     - 66.0%
     - +25.7 ps
   * - 250 ps
     - +4.8%
     - 65.4%
     - +18.0 ps

The tighter limits bought no setup slack, so the SDC now sets 250 ps. Then
the whole flow ran again with ``make place-slice`` at commit ``70956ce`` plus
the new limit, synthesis included, since it reads the same constraints, on
the work-tree RTL of that time (input sum ``987337785d7b``).

.. image:: slice_place_2.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - synthesized cells, area without macros
     - 73,415, 11,664 um2
     - 72,963, 11,560 um2
   * - synthesis estimate of setup
     - -109.2 ps
     - -73 ps
   * - outline
     - 195.696 x 164.16 um
     - 194.832 x 164.16 um
   * - utilization at the floorplan, placed
     - 62.8%, 68.8%
     - 62.7%, 65.5%
   * - placed cells (without taps), area
     - 94,579, 15,237 um2
     - 84,382, 14,089 um2
   * - setup WNS / TNS at SS, before setup repair
     - -52.3 / -512.8 ps
     - -30.4 / -1,578.1 ps
   * - setup WNS / TNS at SS, placed
     - +16.3 / 0 ps
     - +19.3 / 0 ps
   * - hold, ideal clocks
     - +24.3 ps
     - +24.8 ps
   * - Vt mix (RVT, LVT, SLVT)
     - 75.1%, 15.0%, 9.9%
     - 70.8%, 18.2%, 11.0%
   * - global-route overflow, usage
     - 0, 32.4%
     - 0, 32.2%
   * - scan_en tree
     - 16 levels, 25 loads at most
     - 13 levels, 32 loads at most

The channels are 28.0, 67.9 and 48.7 um. Before setup repair the worst end was
a scan enable pin in restore, which the flow times at the functional period
so that shift paths get hold repair. The floorplan check now passes all 15 of
its slice items. The worst paths after placement:

::

  u_dispatch.read_rank[6][1] to u_dispatch.data_lanes[3]               +19.3 ps
  u_dispatch.fill_half to u_dispatch.g_half[1].g_bank[0].entries[0][1]  +20.9 ps
  u_merge...g_step[5].g_lane.u_stage.keys_out[27] to
    u_dispatch.g_half[1].g_bank[3].entries[4][2]                        +21.5 ps
  clock gate enable, u_dispatch.g_half[1].g_bank[6].u_queue_gate        +150.7 ps

The tightest global-route area is now at (38.8, 22.8) um, 120% of what
detailed routing can fill, at the foot of the first back-to-back pair, and
12.0% of the die is above 100%. Not run: the clock tree, routing, hold at FF
and sign-off timing with extracted parasitics.
