Slice on the committed RTL: synthesis, floorplan and placement
==============================================================

Once every unit and the slice top were committed, the slice was built from a
clean export of commit ``971cc1d`` with ``make place-slice``, then
``make picture-slice views-slice early-slice``. The first two records (Slice,
first synthesis at full size, and Slice, second placement) ran on RTL from the
work tree. This one is the reference for the top level's views. The flow took
38 s to placement on 4 and 8 threads.

.. image:: slice_place_3.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - synthesis
     - cells (macros included), registers, clock gates, macros
     - 72,872, 22,325, 82, 24
   * - synthesis
     - cell area without macros, with scan twins
     - 11,542 um2, 13,170 um2
   * - synthesis
     - setup by its layout estimate
     - met with 0 ps to spare
   * - floorplan
     - outline, utilization with taps
     - 194.832 x 164.16 um, 62.7%
   * - floorplan
     - channels A, B, C
     - 28.0, 67.6, 49.0 um
   * - placement
     - cells without 4,441 taps, cell area
     - 83,702, 14,055 um2
   * - placement
     - utilization
     - 65.4%
   * - placement
     - setup WNS / TNS at SS, before setup repair
     - -8.7 ps / -135.2 ps
   * - placement
     - setup WNS / TNS at SS, placed
     - +22.4 ps / 0
   * - placement
     - hold, ideal clocks
     - +22.3 ps
   * - placement
     - Vt mix (RVT, LVT, SLVT)
     - 70.9%, 15.8%, 13.2%
   * - placement
     - global-route overflow, usage
     - 0, 32.2%
   * - placement
     - scan
     - 8 chains of 2,790 or 2,791 flops; scan_en to 22,407 SE pins through 15
       levels of buffers, 32 loads at most

The outline is (13,170 + 6,741.5) / 0.63 = 31,605 um2 at 1.2 times wider than
tall, on the 0.432 and 2.16 um grids (Slice, first synthesis at full size,
Outline). The floorplan check passes its 15 slice items. Even before the setup
repair the placement is within the -35 ps target.

Worst paths
-----------

::

  u_dispatch.rd_en[6] to u_dispatch.data_lanes[0]                      +22.4 ps
  u_dispatch.fill_beat[0] to u_dispatch.g_half[0].g_bank[2].entries[1][4]  +23.0 ps
  u_merge...g_step[5].g_lane.u_stage.keys_out[1] to
    u_dispatch.g_half[1].g_bank[6].entries[6][1]                       +23.5 ps
  store read: u_store.g_bank[6].g_half[0] rclk to u_dispatch.dsp_first[1]  +39.3 ps
  clock gate enable, u_dispatch.g_half[0].g_bank[1].u_queue_gate      +179.9 ps
  register file inputs, hold at SS, ideal clocks                       +44.7 ps

The worst path is dispatch's lane order, 16 cells from the read enables to the
lane registers. The store read (239.8 ps of macro clock-to-output with its 10%
derate, two inverters and eight cells of crossbar and group compare) meets by
39 ps with the register files clocked with the flops; the plan clocks them 30
ps early, which adds to that. Nothing here points at the RTL.

Congestion
----------

::

  Layer   Resource   Demand   Usage (%)
  M2      734830     140184   19.08%
  M3     1173926     481946   41.05%
  M4      886538     278479   31.41%
  M5     1065462     377824   35.46%
  M6      732700     202460   27.63%
  Tightest area (36.5, 19.4) (38.8, 21.7) um: 120% of what detailed routing
  can fill; 10.7% of the die is above 100%.

The tightest spot is the foot of the first back-to-back pair, where channel A
meets the strip along the pin edge.

Early sign-off
--------------

``make early-slice`` passes lock, placement (taps), exceptions and constrained
in both modes, and fails 8 of the 20 sdc items: the slice's sign-off
configuration gives no ``[[timing.port]]``, so no input or output budget,
driver or load is checked against the SDC. With the two entries below added to
a scratch copy of the configuration, the same run gave SIGNOFF PARTIAL with
all 20 sdc items passed.

::

  [[timing.port]]
  name = "scan_*"
  modes = ["shift"]
  input_ns = [0.0, 6.0]
  output_ns = [0.0, 6.0]
  driver = "BUFx4_ASAP7_75t_R"
  load_ff = 10

  [[timing.port]]
  name = "*"
  input_ns = [0.015, 0.110]
  output_ns = [-0.035, 0.060]
  driver = "BUFx4_ASAP7_75t_R"
  load_ff = 10

Not run: the clock tree, routing, hold at FF, sign-off timing with extracted
parasitics, and the views' accuracy against a routed slice. The views take the
plan's insertion (280 ps at SS, 160 ps at FF) in place of a tree.
