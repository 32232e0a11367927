Slice, first synthesis at full size
===================================

The slice was synthesized at ``MERGE_WIDTH`` = 8 with ``make synth-slice`` at
commit ``4eb6afd``. The merge network and restore were at their committed
state, while ingress, dispatch, the record store, the RAM wrapper and
``hgs_slice.sv`` were taken from the work tree before their owners committed
them (input sum ``5df71cda741d`` in ``build/slice/sums/synth.sum``). The run
takes 10 s on 4 threads. Synthesis reads the SS Liberty of all three Vt
flavours, keeps every register as written and uninverted, and keeps the 82
clock gates that the RTL instantiates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells, macros included
     - about 75,000
     - 73,415
   * - registers
     - about 23,000
     - 22,307
   * - clock gates
     -
     - 82
   * - macros
     - 24
     - 24
   * - cell area without macros
     -
     - 11,664 um2
   * - cell area with every flop at its scan twin's area
     - about 12,500 um2
     - 13,290 um2
   * - SLVT share of cells
     - at most 32%
     - 5.6%

The count is well under the 110,000 cells at which one ASAP7 level still fits
the sign-off run on this machine. Synthesis estimates that the clock is missed
by 109 ps. Its four worst paths end in dispatch's bank queues, from the merge
network's last stage and from dispatch's own ``fill_half``:

::

  u_merge/g_block[6].g_step[5].g_lane.u_stage/keys_out[166] to
    u_dispatch/g_half[0].g_bank[6].entries[3][1]   slack -109.2 ps
  u_dispatch/fill_half to u_dispatch/g_half[1].g_bank[6].entries[1][2]   slack -106.9 ps

Placement closes these (see Slice, first placement), so they were not passed
to the RTL owners as faults.

Outline
-------

The floorplan stage sizes the core from these figures. With the macros'
6,741.5 um2 (24 of 8.36 x 33.6 um) at 63% utilization the core needs
(13,290 + 6,741.5) / 0.63 = 31,796 um2. At 1.2 times wider than tall that is
195.3 um wide, which becomes 195.696 um on a 0.432 um grid (where the M3, M4
and M5 tracks and the sites repeat), and 31,796 / 195.696 = 162.5 um tall,
which becomes 164.16 um on a 2.16 um grid (where the rows and the M4 tracks
meet, so that every macro pin lies on an M4 track). The slice is therefore
195.696 x 164.16 um, against the plan's 195 x 160 um, and 62.8% full with its
taps at the floorplan.
