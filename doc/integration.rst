Integration notes
=================

bayberry-hgs is delivered as the top level ``hgs_top``, a die of 421.524 x
663.12 um with four copies of the hardened slice ``hgs_slice`` (204.768 x
170.64 um) around a spine of pipeline stations. Slices 0 and 1 stand north of
the spine and slices 2 and 3, mirrored, south of it. Every top pin faces a
register beside it (a station register on the core's ports), which makes each
port a register-to-register path on ``core_clk``, or on ``hclk`` for
AHB-Lite. The
top routes signals on M2 to M7 and keeps M8 and M9 for power. The Interface
document gives the ports, links and registers, and the Plan gives the
floorplan, clock and power plans behind the figures here.

The slice is signed off. The unit is not, and its open items are listed at the
end. Each measured figure names the run that measured it, and the run's record
gives the detail. A figure that no run has recorded reads "not recorded", and
one that no run has measured reads "not measured".

Outline and pins
----------------

The top's floorplan script places the pins on the tracks of the layers
below. Coordinates are from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - Place on the edge
   * - traversal
     - ``trv{s}_valid``, ``trv{s}_rec``, ``trv{s}_ready``
     - 4,132
     - west
     - M4, M6
     - y 221.9 to 441.2 um, between the slice station bands, slices 0, 1, 3
       and 2 from north to south
   * - dispatch and results
     - ``dsp{s}_*``, ``res{s}_*``
     - 6,584
     - east
     - M4, M6
     - y 181.9 to 481.2 um, 60% of the tracks, slices 1, 0, 2 and 3 from
       north to south
   * - writeback
     - ``wb{s}_*``
     - 2,092
     - north
     - M5, M7
     - x 2.1 to 101.8 um slice 2, 104.0 to 203.7 um slice 0, 217.9 to
       317.5 um slice 3, 319.7 to 419.4 um slice 1
   * - AHB-Lite, register-file clock and reset, scan
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
     - 180
     - south
     - M3, M5
     - x 202.1 to 219.4 um, below the channel between slices 2 and 3
   * - core clock
     - ``core_clk``
     - 1
     - south
     - M7
     - x 2.0 um
   * - core reset
     - ``core_rst_n``
     - 1
     - south
     - M5
     - x 4.044 um

The supply pins are listed under Power.

Clock
-----

``core_clk`` enters at the south-west corner, beside the core's clock root.
The top's tree is an H-tree, with one trunk from the corner to the centre of
the spine and equal branches to the four slice clock pins at the middle of
each slice's pin edge, and slice 1, the farthest from the corner, arrives with
the others. The stations hang on the same branches through subtrees built
like the slice's tree. Inside the slice the SRAM clock pins are put on the
register tree ahead of the flops.

The constraints take the corner pin as time zero, with no source latency, and
drive it as they drive all inputs, through a ``BUFx4_ASAP7_75t_R``. The core's
latency from its root to the corner pin therefore adds to each arrival
below. The budget is set at SS, and the FF figures serve hold.

.. list-table:: Clock budget of each slice (ps)
   :header-rows: 1

   * - Slice
     - Corner
     - Arrival at the clock pin
     - Insertion to flops, mean (range)
     - Insertion to SRAM clock pins, mean (range)
     - Run
   * - budget, each slice
     - SS
     - 330 +/- 15
     - 280 +/- 15
     - 250 +/- 15
     - Plan, Clock
   * - ``u_slice0``
     - SS
     - 324.7
     - 275.5 (258.8 to 299.2)
     - 252.8 (244.0 to 261.6)
     - ``top_final_30``
   * - ``u_slice1``
     - SS
     - 321.1
     - 275.4 (258.7 to 299.1)
     - 252.6 (243.9 to 261.4)
     - ``top_final_30``
   * - ``u_slice2``
     - SS
     - 322.6
     - 275.0 (258.3 to 298.7)
     - 252.2 (243.5 to 261.0)
     - ``top_final_30``
   * - ``u_slice3``
     - SS
     - 320.1
     - 274.9 (258.2 to 298.6)
     - 252.2 (243.4 to 261.0)
     - ``top_final_30``
   * - ``u_slice0``
     - FF
     - 232.9
     - 171.3 (159.6 to 192.3)
     - 156.9 (151.1 to 164.4)
     - ``top_final_30``
   * - ``u_slice1``
     - FF
     - 229.9
     - 171.2 (159.5 to 192.2)
     - 156.8 (151.0 to 164.4)
     - ``top_final_30``
   * - ``u_slice2``
     - FF
     - 231.3
     - 171.0 (159.3 to 192.0)
     - 156.6 (150.8 to 164.1)
     - ``top_final_30``
   * - ``u_slice3``
     - FF
     - 229.3
     - 171.0 (159.2 to 192.0)
     - 156.5 (150.7 to 164.1)
     - ``top_final_30``

Each figure is midway between the early and late arrival, from flat timing
with the slices' own netlists and parasitics (``make clock-budget``). Every
figure at SS is within 15 ps of its budget. The slice's tree is built as fast
as the tree builder makes it, and one LVT ``BUFx16f`` between the slice's clock
pin and the tree's root buffer adds 17.5 ps at SS and 11 ps at FF (run
``slice_route_6``). The SRAM clock pins lead the flops by about 23 ps at SS
and 14 ps at FF.

.. list-table:: Insertion from the corner pin and skew (ps)
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
     - Run
   * - latest flop or SRAM clock pin from the corner pin (117,133 sinks)
     - 650 (plan 610)
     - 623.9
     - 425.3
     - ``top_final_30``
   * - skew over the flops and SRAM clock pins of a slice, each slice
     - 60
     - 55.2
     - 41.3
     - ``top_final_30``
   * - skew across the unit
     - 120
     - 78.0
     - 77.9
     - ``top_final_30``
   * - slice port registers from their mean, worst slice
     - 25 (working target)
     - 10.3
     - 9.7
     - ``top_final_30``
   * - slice stations from the port registers' mean, worst slice
     - 25 (working target)
     - 24.2
     - 26.6
     - ``top_final_30``
   * - port stations from the port registers' mean, worst slice
     - 120 (working target 25)
     - 54.5
     - 56.0
     - ``top_final_30``
   * - mean clock arrival at the port registers
     -
     - 599.0 to 604.2
     - 401.3 to 405.3
     - ``top_final_30``

The traversal and result port stations are clocked 35 ps early on purpose,
for hold at their inputs, and come up to 20 ps earlier still once routed. The
north writeback port stations take their clock over 175 um M7 wires across the
north slices and come up to 58 ps late once routed. The final stage moves whole
lanes (the registers behind one clock gate) back towards the mean by clock
delay cells, where the lane's hold and setup allow it: in run ``top_final_30``
three cells came out above late lanes, among them the shared cells above the
16 north-west and the 16 north-east writeback lanes, and seven early lanes got
one. Most early traversal lanes keep only 13 to 23 ps of hold at FF at their
inputs, and the late dispatch and writeback lanes 14 to 31 ps at their outputs
(run ``top_final_17``), so they stay where hold puts them. The port stations
therefore stand outside the 25 ps working target and, at some early traversal
lanes at SS, outside sign-off's port skew (35.45 ps, 5% of the period; 40.4 ps
at SS in run ``top_signoff_14``, met at TT and FF), while the skew across the
unit stays within its limit. The
integrator must keep the corner pin's arrival and slew as the constraints
assume them: time zero and the slew of a ``BUFx4_ASAP7_75t_R`` driver.

Port budgets
------------

The port delays count from the mean clock arrival at the top's registers of
the named clock, taken at the register that stands nearest that mean at each
corner. An input's latest delay is the time after that edge by which the
sender's data must be stable at the pin, and its least delay is the time after
the edge before which the data must not change. A register in the core that
sends to a port, or takes from one, must therefore be clocked at that mean, or
the difference comes off the budget. For example, a traversal record launched
by a register clocked with the unit's port registers (599.0 to 604.2 ps after
the corner pin at SS in run ``top_final_30``) must reach its pin within 320 ps
of that edge at SS, and must not change within 30 ps of it at FF.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Latest
     - Least
     - Modes
   * - ``trv{s}_valid``, ``trv{s}_rec``
     - in
     - ``core_clk``
     - 320
     - 30
     - func, shift
   * - ``trv{s}_ready``
     - out
     - ``core_clk``
     - 355
     - 0
     - func, shift
   * - ``dsp{s}_valid``, ``dsp{s}_rec``, ``dsp{s}_first``, ``dsp{s}_up``
     - out
     - ``core_clk``
     - 355
     - 0
     - func, shift
   * - ``dsp{s}_credit``, ``dsp{s}_peer_up``
     - in
     - ``core_clk``
     - 280
     - 30
     - func, shift
   * - ``res{s}_valid``, ``res{s}_thread``, ``res{s}_data``,
       ``res{s}_peer_up``
     - in
     - ``core_clk``
     - 280
     - 30
     - func, shift
   * - ``res{s}_credit``, ``res{s}_up``
     - out
     - ``core_clk``
     - 355
     - 0
     - func, shift
   * - ``wb{s}_valid``, ``wb{s}_warp``, ``wb{s}_beat``, ``wb{s}_data``,
       ``wb{s}_up``
     - out
     - ``core_clk``
     - 355
     - 0
     - func, shift
   * - ``wb{s}_credit``, ``wb{s}_peer_up``
     - in
     - ``core_clk``
     - 320
     - 30
     - func, shift
   * - ``core_rst_n``, ``scan_en``
     - in
     - ``core_clk``
     - 320
     - 0
     - func, shift
   * - ``hresetn``, AHB-Lite inputs
     - in
     - ``hclk``
     - 1,250
     - 0
     - func, shift
   * - AHB-Lite outputs
     - out
     - ``hclk``
     - 1,250
     - 0
     - func, shift
   * - ``scan_in[40:0]``
     - in
     - ``core_clk``
     - 320 in func, 5,000 in shift
     - 0
     - func, shift
   * - ``scan_out[40:0]``
     - out
     - ``core_clk``
     - 355 in func, 5,000 in shift
     - 0
     - func, shift
   * - ``scan_in[41]``, ``scan_out[41]``
     - in, out
     - ``hclk``
     - 1,250 in func, 5,000 in shift
     - 0
     - func, shift

Each input is timed behind a ``BUFx4_ASAP7_75t_R`` driver and each output
into a load of 10 fF. In the shift mode all clocks run at 10 ns and
``scan_en`` is held at 1. In the functional mode ``scan_en`` is held at 0,
and setup from the scan inputs and to the scan outputs is not checked, since
they carry nothing there. The least input delay of 30 ps is the sending
register's clock-to-output at FF. It applies in the shift mode too, because
the same registers drive these ports while they shift.

Hold at FF
----------

Hold is checked at FF with 5% of early and late derate on cells and wires and
8 ps of hold uncertainty. The register files take 10% each way because their
view is typical only, and the figures through them are estimates.

.. list-table:: Worst hold by class of path, functional mode (flat timing)
   :header-rows: 1

   * - Path
     - Ends
     - FF
     - SS
     - Run
   * - core input pin to port station register (traversal, results, credit
       and link inputs)
     - 6,612
     - +27.1 ps
     - +18.3 ps
     - ``top_final_30``
   * - station to slice port register
     - 6,672
     - +34.7 ps
     - +105.2 ps
     - ``top_final_30``
   * - slice port register to station
     - 6,340
     - +49.6 ps
     - +112.6 ps
     - ``top_final_30``
   * - SRAM (register file) inputs in the slices (estimate)
     - 7,680
     - +10.5 ps
     - +74.8 ps
     - ``top_final_30``
   * - port station to core output pin
     - 6,260
     - +7.7 ps
     - +36.1 ps
     - ``top_final_30``

Flat timing takes the slices' own netlists. On ``top_final_30`` it meets hold
at FF by 5.6 ps in both modes, on scan paths between ingress registers inside
the slices. The shift mode gives the same figures at FF. Sign-off's own timing
of the layout (its extraction, one corner at a time) is in the run records.

.. list-table:: Hold cells
   :header-rows: 1

   * - Level
     - Cells
     - Area and share of cell area (limit 7%)
     - Where
     - Run
   * - ``hgs_slice``
     - 9,526
     - 777.0 um2 of 15,240.2 um2, 5.10%
     - Mostly at the port registers behind the inputs and at scan inputs
       where a chain hops between leaves of the tree
     - ``slice_route_6``
   * - ``hgs_top``
     - 17,134
     - 1,057.8 um2 of 17,833.4 um2, 5.93%
     - At the traversal and result port stations' data pins, before the
       dispatch outputs and on the dispatch output ports, at the slice
       stations' data pins behind the port stations, and on scan paths
     - ``top_final_30``

These figures hold only while the core keeps to what the constraints assume:

* ``core_clk`` reaches the corner pin driven at least as strongly as by a
  ``BUFx4_ASAP7_75t_R``. Its transition at the pin has not been measured.
* The registers that face the unit's ports are clocked at the unit's mean
  arrival, with the core's latency from its root to the corner pin counted in.
* No traversal, dispatch, result or writeback input changes within 30 ps
  after the mean clock arrival at FF, in either mode, and no input has a
  stronger driver than the model.
* At each output, the receiving register's hold time, plus any lead of its
  clock over the unit's mean arrival, is at most 0 ps, since the least output
  delay is 0.

Power
-----

Both levels run from one supply, VDD and VSS. The slices connect by their M6
pins to the top's M7 straps above them.

.. list-table:: Supply pins and grid
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``hgs_slice``
     - M1 and M2 rails, M5 and M6 straps
     - VDD and VSS on M6, 96 shapes a net
   * - ``hgs_top``
     - M1 and M2 rails with M5 (0.12 um every 5.4 um a net) and M6
       (0.288 um every 10.8 um) over the spine, M7 (0.544 um every 5.8 um),
       M8 (2 um every 6 um) and M9 (2 um every 8 um) over the die, and over
       each slice an M7 strap of each net on the centre line and both ends
       of its supply pins where one of the grid's width fits; in the slice
       station bands a ground M5 strap 0.5 um inside the west edge and a
       power M5 strap 2.3 um inside the east edge
     - VDD and VSS on M8 at the east and west die edges, at both ends of
       each M8 strap, and the bump feed points on M9

Power is taken from the chip's bumps, modelled as 16 um pads on a 40 um pitch
for each rail, the VSS pads offset by 20 um both ways from the VDD pads. The
160 VDD pads are centred at x = 20 to 380 um and y = 17.08 to 617.08 um, and
the 160 VSS pads at x = 40 to 400 um and y = 37.08 to 637.08 um. Each pad
feeds the three M9 straps of its rail under it at five points, 2,400 points a
rail, as the sign-off configuration of the top lists them (written by the
final stage; unchanged since run ``top_final_13``). The static drop figures below hold for bumps at those
places.

.. list-table:: Power at the typical corner, functional mode
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - ``hgs_slice``, each
     - 297.3 mW
     - ``slice_signoff_8``
   * - ``hgs_top`` alone, without the slices
     - 149.0 mW
     - ``top_signoff_3`` (layout of ``top_final_3``)
   * - the unit, top and four slices
     - 1,340.1 mW
     - ``top_signoff_4`` (layout of ``top_final_4``)
   * - the unit on the layout of ``top_final_30``
     - 1,345 mW
     - ``top_signoff_14``

Sign-off takes the activity from the testbench's workload run
(``test=workload``) at 709 ps, which sustains 8,000 records per 1,000 cycles in
a slice (run ``slice_signoff_8``) and 32,000 in the unit (run
``top_signoff_3``). It counts each slice in the top at the power of the
slice's sign-off run, and each register file at its typical view's power with
the 2 mW added that the specification assumes for a macro at full load.

The drops of the two levels add, so the specification's 2.5% static limit is
shared out as 0.5% for the slice and 2.0% for the top.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``hgs_slice``
     - 0.5%
     - 0.31% (2.2 mV)
     - 0.34% (2.4 mV)
     - ``slice_signoff_8``
   * - ``hgs_top``
     - 2.0%
     - 1.86% (13.0 mV at ``u_slice1``)
     - 1.67% (11.7 mV)
     - ``top_signoff_14``

Sign-off joins each slice's current to its M6 supply pins at the pins'
centres and ends, so the top's M7 straps over those lines carry the slices'
current. An integrator who models the slices otherwise will read less drop.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Timing at the pin
     - Effect
   * - ``core_rst_n``
     - ``core_clk``
     - synchronous, active low, one cycle low is enough
     - The unit acts on it 2 cycles after the pin and stays in reset until 3
       cycles after it rises. The slices and stations lose their records.
       ``trv{s}_ready`` rises, and the ``up`` outputs start their 32-cycle
       hold, only once the core copy of the registers has been refreshed.
   * - ``hresetn``
     - ``hclk``
     - assertion and release synchronous to ``hclk``, as AHB requires
     - The registers return to their reset values, and the register file
       takes transfers again from the first ``hclk`` cycle in which the pin
       is high. Traffic is not stopped.

The two resets need no order. Either can be applied alone, in traffic, and
the other domain goes on (Interface, Resets of one domain). While the core
domain is in reset, no port accepts a transfer and all ``up`` outputs are
low, and the core's senders see the links go down.

Scan
----

The unit has full scan, 42 chains of the kit's scan flops, which are put in at
the floorplan and stitched by location after placement. The shift mode runs
all clocks at 10 ns (100 MHz) with ``scan_en`` at 1. All scan ports are on the
south edge, the chains of slices 0 and 2 west of the others and those of
slices 1 and 3 east of them.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Flops a chain
     - Shift clock
     - Source of the count
   * - 0 to 31, ``8s`` to ``8s+7`` through slice ``s``
     - 22,532 a slice
     - 2,816 or 2,817
     - ``core_clk``
     - ``slice_route_6``
   * - 32 to 40
     - 26,813 of the top
     - 2,979 or 2,980
     - ``core_clk``
     - ``top_route_32``
   * - 41
     - 632 of the register file
     - 632
     - ``hclk``
     - synthesis of the frozen RTL (Plan, Size of the top)

Registers
---------

The register file is an AHB-Lite slave with a 4 KB window of 32-bit registers.
Every transfer completes with no wait state and an OKAY response. Its map, reset
values and the rules for reading counters and clearing errors are given in the
Interface document, section Register file.

Estimates
---------

The register file macro ``fakeregfile_128x64`` has only a typical timing view
and no layout. These figures therefore rest on estimates:

* the paths through the register files, the dispatch and restore reads and
  the hold at the SRAM inputs among them, timed with 10% of derate each way
* the register files' power, from their typical view with the
  specification's 2 mW a macro added, and the static drop that follows from it
* LVS of the slice, which takes the register files as their LEF pins, and DRC,
  which finds no layout inside them

Open items
----------

The unit is not signed off. These items stand in the sign-off pending list with
their figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - ``hgs_top:clocks:port_skew/func/SS/core_clk``
     - port skew 40.4 ps at SS against 35.45 ps, at an early traversal lane
       (216 of 12,810 port registers over); met at TT (34.7 ps) and FF
       (33.4 ps)
     - ``top_signoff_14``
   * - ``hgs_top:electrical:slew/*``
     - slew over 320 ps on 36 pins at SS (20 at TT, 17 at FF), worst
       413.1 ps, all but four at TT and two at FF on the wires across the
       north band to the writeback stations' data pins, where sign-off reads
       up to 1.75 times the flow's slew
     - ``top_signoff_14``
   * - ``port_register_offset``
     - port stations up to 54.5 ps at SS and 56.0 ps at FF, and slice
       stations up to 24.2 ps at SS and 26.6 ps at FF, from the port
       registers' mean, against the 25 ps working target
     - ``top_final_30``

Every other check of the whole run ``top_signoff_14`` on ``top_final_30``
passed: the constraint audits, routing, DRC on its sample of windows, LVS, the
grid, the levels, the drop and the timing at every corner in both modes among
them. Flat timing meets setup and hold in both modes at SS and FF on
``top_final_30``.
