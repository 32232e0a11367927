Plan
====

bayberry-hgs is the hit-group sort and restore unit of one shader core of a
data-center GPU. Traversal hands it up to 32 hit records a cycle. The unit
sorts each window of 64 records by hit-group ID so that the sub-cores launch
coherent shader warps, and it puts the shader results back into thread order.
It is four identical slices, one per sub-core, around a central spine on the
top level. The process is ASAP7 and the core clock is 1.41 GHz (709 ps) at the
SS corner, 0.63 V and 100 C.

The ports, links, registers and every outcome that a test can see are given in
the Interface document. This page covers how the unit is built: the pipeline,
the floorplan, the clock, the power grid and the budgets behind them.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - top level
     - ``hgs_top``
   * - hardened partition, four copies
     - ``hgs_slice``, instances ``u_slice0`` to ``u_slice3``
   * - core clock, pin at the southwest corner
     - ``core_clk``, 709 ps, setup uncertainty 21 ps, hold 8 ps
   * - register-file clock, asynchronous, top level only
     - ``hclk``, 2.5 ns
   * - resets, active low
     - ``core_rst_n`` with ``core_clk``, ``hresetn`` with ``hclk``
   * - modes
     - ``func``, and ``shift`` with every clock at 10 ns and ``scan_en`` = 1

A slice has ``core_clk`` only. Every clock-domain crossing is on the top level,
so the slice abstract has one clock and no asynchronous input. The slices take
a synchronous reset ``rst_n`` through their spine stations.

The sizing parameter ``MERGE_WIDTH`` is the number of keys per cycle of the
merge network and the number of lanes of every slice interface. It is 8, so
a slice sustains 8 records a cycle in and out, 32 for the unit.

Slice pipeline
--------------

Every slice input lands in a port register and every output leaves from one.
Datapath registers have no reset, and control registers have a synchronous
reset, because the kit's scan flop has no asynchronous reset.

Ingress (``hgs_ingress``)
   Writes each record into the record store by arrival slot, with the bank
   rotation ``(l+b) mod 8`` that lets dispatch keep groups together. It builds
   the 23-bit sort keys ``{empty, hit-group ID, slot}`` into a key buffer of
   three windows (24 beats). A window must be whole before it enters the
   merge network, and at 8 records a cycle a complete window can wait up to 7
   cycles for the network's next window slot, while 6 more beats can still be
   in flight after ``trv_ready`` falls. That is 8 + 7 + 6 = 21 beats, so one
   window of keys is not enough. ``trv_ready`` falls when, after the current
   beat, fewer than 8 beats of key-buffer room or fewer than 4 free store
   windows are left. A ready that was high admits one more beat, and the 6
   that can be in flight after it falls come on top. Four windows cover a
   sender that leaves an idle cycle between beats while ``FLUSH_CYCLES`` is
   0 or 1, which turns every beat into a window of its own.

Merge network (``hgs_merge``)
   A streaming bitonic sorter of 64 keys, 8 keys a cycle, one window every 8
   cycles: 21 compare-exchange stages and the stride permutations for strides
   8, 16 and 32, registered at every stage. It stops as a whole only when
   dispatch has no room. While it holds a real window and no new window is
   ready it advances on empty windows, which take no store window and are
   dropped at dispatch, so the last window of a batch always drains. Clock
   gates cover stage groups, and the network stops its clocks when it holds
   nothing.

Record store (``hgs_store``)
   8 banks of two ``fakeregfile_128x64`` macros (1R1W, 128 x 64) behind the
   wrapper ``hgs_ram_1r1w_128x64``, 1,024 records in 16 windows. A window is
   written before it is sorted and read after, so no address is read and
   written in one cycle. The macro's simulation model asserts this.

Dispatch (``hgs_dispatch``)
   Sorted keys fill 8 bank queues of 16 entries, each in rank order. Once a
   window is queued, beat ``k`` takes the ``k``-th record of every bank. Every
   schedule that sustains 8 records a cycle must read each bank once per beat,
   and of those this one moves records least from their sorted beat. The lane
   order of a beat is computed from the queue heads a cycle ahead and
   registered, so the read path is the SRAM clock-to-output, a registered 8:1
   crossbar select and the wire to the output register.

Restore (``hgs_restore``)
   Results enter a 9-beat buffer that returns credits. A scatter stage puts
   each result into the write register of bank ``thread[2:0]`` (8 banks of
   ``fakeregfile_128x64``, address ``thread[9:3]``), one a bank a cycle. An
   accepted count per warp is checked in the scatter stage, before the write,
   to drop a 33rd result or one for a warp being read. A second count,
   advanced at the write, starts the readout only once every result of the
   warp is in the store. The readout select takes complete warps in turn,
   from the warp after the last one read (Interface, Restore), so that no warp
   waits without end behind lower-numbered ones. A complete warp is read in 4
   beats, all 8 banks at address ``{warp, beat}``, bank ``l`` to lane ``l``,
   with no crossbar.

The restore latency without conflicts, from the beat that completes a warp at
the slice pins to that warp's last writeback beat, is set by this pipeline:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lone warp
   * - 0
     - last result beat at the slice pins
   * - 1
     - result port register, scatter select, bank write register
   * - 2
     - store write and written count
   * - 3
     - readout select, store read address
   * - 4
     - store data into the writeback port register
   * - 5 to 8
     - beats 0 to 3 at the slice pins

A second warp completing on the same beat is read in cycles 7 to 10 and its
last beat leaves in cycle 12, the limit.

Top level
---------

Spine stations (``hgs_station``)
   Plain register stages, two on every slice path. A port station sits next
   to the die pins and a slice station next to the slice's pins, so every top
   pin and every slice pin faces a register. Data registers load only with a
   valid beat, through clock gates.

Register file (``hgs_regs``) and core copy (``hgs_csr_core``)
   The AHB-Lite slave on ``hclk`` holds the control registers. A continuous
   request/acknowledge handshake copies them into the core domain and brings
   back a snapshot of the counters and error bits. Error clears travel as
   toggles. The core-in-reset flag, which drives ``STATUS.CORE_RESET`` and
   clears the snapshot, is held high for 8 core cycles after a core reset
   ends. A one-cycle pulse on the pin gives a core reset of 3 cycles, and with
   the hold the flag lasts at least 11 core cycles (7.8 ns), over three
   ``hclk`` periods, so its synchronizer sees every reset.

Credit links
   Dispatch, results and writeback use credits with an ``up`` signal each way
   (Interface, Credit links). A one-sided reset brings the link down, which
   clears both ends, and the receiver gives its free space again when it comes
   back up. This replaces credit reset values in the register file, which would
   overfill a buffer that still holds beats from before the reset.

Size of the top
~~~~~~~~~~~~~~~

The specification estimated the top at about 35,000 cells of its own. The plan
took most of them to be station registers at one cell each, about 3,200 bits a
slice a stage or 25,600 in all. The registers came out as estimated, with
25,908 in the stations, about 3,240 a slice a stage. The estimate missed one
cell a register. ASAP7's scan flop SDFHx1 has only an inverted output (QN), and
so has its plain twin DFFHQNx1, to which synthesis maps every register before
the scan swap. An inverter therefore follows nearly every register to restore
its polarity, 27,270 cells in all, and the top synthesizes to 58,176 cells.
Without those inverters it would have 30,906. The register file, its core
copy, the clock gates and the stations' reset and load gates fit within the
rest of the estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Port stations
     - Slice stations
     - Cells
   * - station registers, traversal
     - 4,136
     - 4,132
     - 8,268
   * - station registers, dispatch
     - 4,176
     - 4,172
     - 8,348
   * - station registers, results
     - 2,416
     - 2,412
     - 4,828
   * - station registers, writeback
     - 2,096
     - 2,092
     - 4,188
   * - station registers, configuration and events
     - 140
     - 136
     - 276
   * - inverter after a station register
     - 12,930
     - 12,820
     - 25,750
   * - clock gates of the station lanes
     - 132
     - 104
     - 236
   * - reset gates and load terms of the stations
     - 280
     - 248
     - 528
   * - register file (``hgs_regs``, on ``hclk``), 632 registers and 1,113 gates
     -
     -
     - 1,745
   * - core copy (``hgs_csr_core``), 897 registers and 1,538 gates
     -
     -
     - 2,435
   * - inverter after a register of the register file or the core copy
     -
     -
     - 1,517
   * - core reset registers with their inverters and gate
     -
     -
     - 7
   * - tie cells and buffers of the constant outputs (the scan outputs before
       the chains are stitched, ``ahb_hreadyout`` and ``ahb_hresp``)
     -
     -
     - 46
   * - slices (``hgs_slice``)
     -
     -
     - 4
   * - total
     - 26,306
     - 26,116
     - 58,176

The counts are those of the synthesized netlist of the frozen RTL against the
slice views of commit ``196015b``, taken by ``scripts/top_cells.py``. It puts
each inverter with the register that drives it, and each gate that synthesis
left unnamed at the top level with the block that it feeds. Syntheses of the
same RTL against other slice views differ by up to about 90 cells, nearly all
in the gates of the register file and the core copy. Run ``top_signoff_3``
counted 58,257 cells, and the netlist of run ``ci_clean_7`` has 58,261.

Floorplan
---------

The unit is bound by its I/O, not by its cells. The first column gives the
figures planned before any synthesis, the second the figures derived from the
first synthesis and placement of each level (runs ``slice_route_2`` and
``top_place_6``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Derived
   * - slice outline
     - about 195 x 160 um at 63%
     - 204.768 x 170.64 um, 63.1% routed
   * - spine
     - about 300 um high
     - 301.32 um
   * - channels between slices 0 and 1, and 2 and 3
     - 12 um
     - 11.952 um
   * - north and south strips
     - about 10 um
     - 10.26 um
   * - die
     - about 402 x 640 um (1.6)
     - 421.524 x 663.12 um (1.57)

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``0d87c4c``; every later change to it needs a
reason tied to a run. Three have been made since. The first is to simulation
checks alone: the units' own assertions start at their first reset, since the
top's gate-level runs from a random or all-ones state fired them in the slices
before the reset, which reaches a slice through registers, had acted there
(Top, first whole sign-off run). Synthesis reads none of it. The other two
change logic: restore takes complete warps in turn (Slice pipeline), and the
core-in-reset flag is held for 8 core cycles after a core reset (Top level).
The layouts of runs ``slice_route_6`` and ``top_final_30`` are of the RTL with
both (commit ``a02f404``). The frozen RTL gives the outlines above at 63%
utilization: the slice 204.768 x 170.64 um (63.2% routed, run
``slice_route_3``) and the die 421.524 x 663.12 um. From the freeze on, CI
measures coverage of lines and branches at both levels with the function
checks.

The slice outline is sized so that the routed slice, not the synthesized one,
is 63% full. Synthesis gives 13,224 um2 of cells with their scan flops, and the
24 macros take 6,742 um2. Placement, the clock tree and hold repair add 15.7%
to the cells (8.4% for placement buffers, sizing and taps, 1.9% for the tree
and 5.8% for hold buffers), so the core is (13,224 x 1.157 + 6,742) / 0.63, or
about 34,900 um2. At 1.2 times wider than tall, with the width on a 0.432 um
grid and the height on 2.16 um, that gives 204.768 x 170.64 um.

The die follows from the slice: two slices and a channel across, and two
slices, the spine and the two strips from north to south, 10.26 + 170.64 +
301.32 + 170.64 + 10.26 = 663.12 um. The channel is a little under 12 um so
that the slices' M3 and M5 pins land on the top's tracks.

Slices 0 (northwest) and 1 (northeast) are placed R0 north of the spine, and
slices 2 and 3 are placed MX below it, so one abstract with every pin on its
south edge serves all four. Traversal pins are on the west edge, dispatch and
result pins on the east, writeback on the north, and AHB-Lite, ``hclk`` and
scan on the south, with ``core_clk`` and ``core_rst_n`` at its west end.

The spine's height is set by the east pins. Dispatch and results of four
slices take 6,584 pins on M4 (0.048 um pitch) and M6 (0.064 um), which together
give 36.5 tracks per um. At 60% of those tracks the pins need 301.0 um of
edge, rounded to 301.32 um, a whole number of row pairs. The 5,358 wires that
cross the die west to east need 245 um at the same density, so the pins bind. About 5,350 wires also
cross the middle of the die west to east, because the west slices' outputs
and the east slices' inputs all cross it, and the top can route horizontally
only in the spine (slices own M1 to M6, and M8 and M9 carry power).

At the inner corners of the west traversal port stations and of the east
result port stations, where their wires turn from the port station into its
slice station's band, a 6 x 6 um placement keep-out (``CORNER_KEEPOUT_UM``)
leaves the turn to the wires. Cells packed around those corners left router
markers there (runs ``top_route_29`` and ``top_route_31``). The top's wires
over the slices climb to M7 where the router finds room, and global routing
keeps them off M3 in the channels between the slices (36 ohm/um against 12.5
on M7). A net across a slice's band runs some 175 um with no room for a
buffer, and sign-off's extraction, which puts most of a long straight wire's
capacitance at its far end, reads up to 1.75 times the slew that the flow's
reads there. The final stage therefore grows the drivers of those nets to
180 ps in the flow's timing (``long_net_repair``), and puts a buffer at the end
of the M7 climb of each net over a slice that still misses the slew limit
(``slew_splits``, 8 nets in run ``top_final_30``). It also puts a buffer
halfway between driver and load on each spine net of 100 um or more that
crosses no slice's band and still misses the limit (``midpoint_buffers``,
25 nets in run ``top_final_30``). These are the nets from the dispatch
stations that the route lays up to 122 um along M2 behind a buffer at one end.

Even behind the strongest buffer, some wires across the north band still read
over 320 ps: sign-off reads 36 pins over the limit at SS on ``top_final_30``,
worst 413.1 ps, all on the wires across the north band to the writeback
stations' data pins (run ``top_signoff_14``).

Inside a slice, ingress sits at the west end of the pin edge, the merge
network and dispatch in the middle and restore at the east end, so that
restore's eight macros get a channel of their own and the dispatch and result
wires do not cross. The pins follow the same order along the south edge:
traversal, then reset, configuration and scan, dispatch with ``core_clk`` near
the middle, results and writeback. The macros' pins are all on their left edge on M4, so a macro faces
the logic only when it stands upright. They stand in columns (R0 or MY) with
their pin edges facing logic channels, the store columns between ingress and
dispatch and the restore columns beside restore.

Clock
-----

``core_clk`` enters at the southwest corner, beside the core's clock root, so
slice 1 is the farthest. The top tree is an H-tree: one trunk from the corner
to the spine centre, then equal branches to the four slice clock pins at the
middle of each slice's pin edge, about 770 um of wire to each. It has an SLVT
trunk (``BUFx16f_ASAP7_75t_SL``) and LVT branches. Clock wires run on M6 and M7
at double spacing, at the least width: the deck's widths on M6 and M7 go from
32 nm to 160 nm, with no double width, and the router keeps no wider rule
there. Stations hang on the same branches through subtrees of the same cells
and wire as the slice's tree, so that their arrival tracks the slice port
registers at SS and at FF. SRAM clock pins are taken off the macro tree and put
on the register tree about 30 ps ahead of the flops, which helps hold at the
SRAM inputs and setup on the read path.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Planned
   * - arrival at each slice's clock pin
     - 330 ps
   * - insertion in the slice, clock pin to flops
     - 280 ps
   * - insertion in the slice, clock pin to SRAM clock pins
     - 250 ps
   * - corner pin to any flop or SRAM clock pin
     - 610 ps, against 650 ps allowed
   * - station registers
     - 610 ps

The slice's tree is built as fast as the tree builder makes it, and one LVT
``BUFx16f`` between the clock pin and the tree's root buffer brings the inside
of the slice to the budget: 17.5 ps at SS and 11 ps at FF. The routed slice
(run ``slice_route_6``) measures in its own timing:

.. list-table::
   :header-rows: 1

   * - Insertion in the slice
     - SS
     - FF
   * - clock pin to flops, mean
     - 281.0 ps
     - 173.7 ps
   * - clock pin to SRAM clock pins, mean
     - 257.9 ps
     - 159.2 ps
   * - port registers from their mean
     - 10.3 ps
     - 9.7 ps
   * - skew over flops and SRAM clock pins
     - 55.2 ps
     - 41.3 ps

The SRAM clock pins lead the flops by 23.1 ps at SS, against the planned
30 ps, because the tree builder's skew bound of 45 ps keeps the tree small.
The top tree is built to these figures. Its first build (run ``top_cts_1``,
global-route estimates) brought the slice clock pins to 412 to 415 ps, not the
330 ps planned. The routed and extracted tree reaches the pins earlier than
the tree stage's estimate, so the tree aims 15 ps above the budget. On the
routed top of run ``top_final_30`` (flat timing, extracted) the slice clock
pins arrive at 320.1 to 324.7 ps at SS, and each slice measures 274.9 to
275.5 ps to its flops and 252.2 to 252.8 ps to its SRAM clock pins, all within
15 ps of the budget. The latest of 117,133 sinks is 623.9 ps from the corner
pin, within the 650 ps allowed, and skew is 55.2 ps within each slice and
78.0 ps across the unit at SS (41.3 and 77.9 ps at FF).

The stations that take traversal records and results from the top's pins are
clocked 35 ps early, for hold at their inputs, and the writeback stations 10 ps
(north-west) and 22 ps (north-east) early. Routed, some traversal and result
lanes come up to 20 ps earlier still and the north writeback lanes up to 58 ps
late. Aiming the writeback stations 35 ps earlier at the tree took the hold
buffers to 7.76% (run ``top_route_25``), so the final stage moves whole lanes
instead, by clock delay cells, where each lane keeps 10 ps of hold and setup
beyond the move; the rest are held where they are by hold at the ports (13 to
23 ps at FF at the traversal inputs, 14 to 31 ps at the dispatch and writeback
outputs, run ``top_final_17``). For a late lane, the hold of the paths that it
launches counts only where they end at registers that its delay cell does not
clock, since the paths among those move at both ends. The shared delay cells
above the north-west and north-east writeback lanes (47 ps at SS each)
therefore come out in run ``top_final_30``. The port stations then stand up to
54.5 ps at SS and 56.0 ps at FF from the port registers' mean, and the slice
stations up to 24.2 and 26.6 ps (run ``top_final_30``). Both miss the 25 ps
working target at FF, while all stay within the 120 ps limit (signoff/pending,
``port_register_offset``). Sign-off's port skew, against the mean of every
register, is 40.4 ps at SS at an early traversal lane, over its 5% of the
period, and within it at TT and FF (34.7 and 33.4 ps, run ``top_signoff_14``).

Hold at FF by class of path on the same layout (flat timing, functional mode,
with the 5% derates; ``targets.mk``, ``flat-timing``):

.. list-table::
   :header-rows: 1

   * - Class of path
     - Ends
     - Worst hold slack at FF
     - At SS
   * - station to slice port register
     - 6,672
     - +34.7 ps
     - +105.2 ps
   * - slice port register to station
     - 6,340
     - +49.6 ps
     - +112.6 ps
   * - SRAM (register file) inputs in the slices
     - 7,680
     - +10.5 ps
     - +74.8 ps
   * - core inputs to port stations
     - 6,612
     - +27.1 ps
     - +18.3 ps
   * - port stations to core outputs
     - 6,260
     - +7.7 ps
     - +36.1 ps

The port stations' hold rests on repair at their inputs and outputs: the
input budgets count from the registers' mean arrival with no common clock
path, so the 5% derates on about 400 ps of latency at FF take some 40 ps that
the 30 ps least input delay and the stations' lead must cover. Flat timing
meets hold at FF in both modes by 5.6 ps on ``top_final_30``, on scan paths
between ingress registers inside the slices (in ``top_final_13`` two dispatch
outputs of slice 0 missed by 1.5 ps). The repairs behind the tree and on the
global routes also pad ends that meet hold narrowly, so the final stage takes
out the hold cells whose output keeps 10 ps plus twice the cell's own delay
at FF plus 5 ps of hold. Cells within 20 um of the outer corners of the port
station columns stay, because the route of the joined nets left router
markers there (run ``top_final_27``). On ``top_final_30`` it takes out 5,841
cells, and hold buffers take 5.93% of the top's cell area, within the 7%
allowed.

The budget is fixed from the slice's first clock tree and the top is built to
it. Each slice must then measure within 15 ps of it, with skew held to 60 ps
within a slice and 120 ps across the unit. Hold at FF is affordable only if
station registers and slice port registers stay within 25 ps of each other at
SS and at FF, which is the working target.

Power
-----

The slice grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top grid is M7 to M9. Power enters from the chip's bumps,
modelled as 16 um pads on a 40 um pitch per rail on M9. Each macro is taken
at 2 mW, so a slice draws about 90 to 120 mW, or 3 to 4 W/mm2. The drops of
the two levels add, so the 2.5% static limit is shared out as 0.5% for the
slice and 2.0% for the top.

Over the spine the top grid also has M1 and M2 rails and M5 and M6 straps for
its own cells, which crowd in the slice station bands along the spine's north
and south edges and at the east port stations. With M5 straps of 0.12 um every
10.8 um per net and M6 straps every 21.6 um, sign-off read 3.99% of drop on
VDD and 4.72% on VSS (run ``top_signoff_3``): each M5 strap carried a column of
cells up to 10.8 um to an M6 strap. The grid now has M5 straps every 5.4 um
per net (2.7 um apart, the last 3.7 um inside the east edge, so that the east
pins' wires leave M4 before its via stacks), M6 straps of 0.288 um every
10.8 um, M7 straps of 0.544 um every 5.8 um (the deck allows at most 0.64 um
of M7 across), M8 straps of 2 um every 8 um and M9 straps of 2 um under each
rail's bumps (run ``top_route_10``; ``runs/top_route_9.rst`` compares the grids
that were tried). Sign-off then read 2.95% on VDD and 3.49% on VSS (run
``top_signoff_4``), now with each slice's own power drawn through the top grid
(1,340 mW in all); the worst drop has moved to the M7 to M9 grid above the
slices, whose M8 and M9 straps carry no signal and can be widened.

M8 and M9 now take as much metal as the deck allows at its 2 um greatest
width and 1 um spacing of wide wires: M8 straps of 2 um every 6 um per net and
M9 straps of 2 um every 8 um per net, so that a strap of each rail runs under
the centre of each of its bumps and each 16 um pad feeds three. Drawn at the
floorplan, the denser grid went with a placement whose west traversal corner
jammed the detailed route (runs ``top_route_15`` to ``top_route_18``), so the
final stage draws M8 and M9 anew on the routed database, where no signal
wire changes, and writes the bump feed points from them
(``runs/top_route_15.rst``). The layout tool's own analysis of the floorplan
(``ir_probe_2``) read 9.3 mV on VDD and 7.6 mV on VSS with this grid against
14.1 and 16.1 mV with the old one; sign-off's figures stand in the README.

Over each slice, M7 straps of each net at the grid's width run over the
centre line and both ends of its supply pins, where sign-off joins the
slice's current to them. The last row of the spine under the north slices is
fed by M5 straps only, 5.6 um from the nearest ground M6 strap, and at the die's
edges its rail ran 3.4 to 4.3 um to the first M5 strap of the net; in the slice
station bands a ground M5 strap 0.5 um inside the west edge and a power M5 strap
2.3 um inside the east edge now take that current (run ``top_signoff_14``:
1.86% on VDD and 1.67% on VSS, within the 2.0% share).
