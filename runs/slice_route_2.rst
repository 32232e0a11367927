Slice routed on the corrected outline
=====================================

The outline from the first routing (Slice, first routing, Outline) is
204.768 x 170.64 um, sized from a growth of 15.2% over the synthesized area.
The flow ran on it with ``make route-slice views-slice gds-slice``, on the
slice RTL of commit ``541220d``. The first run kept the tree builder's skew
bound of 30 ps: its tree took 2,793 buffers (673 um2) and the routed slice
came out 64.8% full, a growth of 20.2%. With the bound at 45 ps (Slice, first
clock tree) it was 63.1% full. The sign-off of that layout then asked for
three changes (Slice, first sign-off): fill in the keep-out strips, denser M5
straps, and shift mode's earliest scan input in the functional constraints.
The figures below are those of commit ``e86b20f``, which has all three. A
clean clone of commit ``9146d8c`` had given the same files as the work tree,
so the flow needs nothing outside the checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Value
   * - synthesis
     - cells, registers, clock gates, macros
     - 72,919, 22,468, 83, 24
   * - synthesis
     - cell area with every flop at its scan twin's area
     - 13,223.6 um2
   * - floorplan
     - outline, utilization with taps
     - 204.768 x 170.64 um, 57.5%
   * - placement
     - cell area, utilization, setup WNS at SS (ideal clocks)
     - 14,169.3 um2, 60.2%, +29.9 ps
   * - clock tree
     - buffers, area
     - 1,492, 307.2 um2
   * - clock tree
     - setup WNS before repair, after it (placement estimate)
     - +5.7 ps, +15.6 ps
   * - clock tree
     - hold buffers, share of cell area
     - 6,440, 3.3%
   * - global route
     - overflow, setup WNS before repair
     - 0, -36.6 ps
   * - detailed route
     - router violations, wiring faults, antenna violations
     - 0, 0 (three rings on clock leaf nets opened), 0
   * - routed, extracted by the flow
     - setup WNS / TNS (SS), hold WNS (FF)
     - +17.0 ps / 0, +4.2 ps
   * - routed
     - cells without taps, cell area
     - 94,747, 15,198.8 um2
   * - routed
     - utilization (cells, taps and macros over the core)
     - 63.2%
   * - routed
     - hold buffers, share of cell area
     - 8,394 (656.5 um2), 4.3%
   * - routed
     - Vt mix (RVT, LVT, SLVT)
     - 78.8%, 13.4%, 7.8%

Growth from the synthesized area to the routed cells and taps, by kind:

.. list-table::
   :header-rows: 1

   * - Part
     - Area
     - Share of 13,223.6 um2
   * - placement: buffers, sizing, port buffers, taps
     - 1,080.4 um2
     - 8.2%
   * - clock tree
     - 307.2 um2
     - 2.3%
   * - hold buffers
     - 656.5 um2
     - 5.0%
   * - repairs behind the tree and on the global routes, net
     - 65.8 um2
     - 0.5%
   * - total
     - 2,109.9 um2
     - 16.0%

The outline took 15.2%, so the slice is 0.2 points over 63%. The growth moved
by 0.5 points between runs of the same outline with different skew bounds and
timing, which is more than the grid steps of the outline (0.8% in area), so the
outline was not changed again.

Clock budget
------------

Arrivals from the slice's clock pin, midway between early and late, on the
slice as routed and extracted by the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan at SS
     - SS
     - FF
   * - insertion to the flops, mean (range)
     - 280 ps
     - 280.1 ps (263.0 to 295.4)
     - 174.5 ps (162.5 to 189.4)
   * - insertion to the register file clock pins, mean (range)
     - 250 ps
     - 254.5 ps (244.4 to 262.6)
     - 156.0 ps (146.8 to 161.2)
   * - register files ahead of the flops
     - 30 ps
     - 25.6 ps
     - 18.5 ps
   * - skew at the flops
     - 60 ps at most
     - 32.4 ps
     - 27.0 ps
   * - skew over flops and register files
     - 60 ps at most
     - 50.9 ps
     - 42.7 ps
   * - port registers (3,236) from their mean
     - 30 ps at most
     - 11.5 ps
     - 12.1 ps

At the tree stage the flops spread 14.9 ps at SS and all sinks 35.6 ps, so
routing the tree added about 15 ps of skew.

Sign-off
--------

``signoff run signoff/hgs_slice.toml --only power,ir,slack`` on this layout
(from a clean clone of ``e86b20f``, since the work tree then held a
testbench that did not build):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +24.4 ps
     - +148.8 ps
     - +8.1 ps
     - +4.5 ps
   * - shift
     - +3,602 ps
     - +3,762 ps
     - +8.1 ps
     - +4.5 ps

slack passed 36 of 36 items, power 3 of 3 (297.4 mW, of which 235.7 mW in
the register files at their assumed load) and ir 2 of 2, with 2.21 mV (0.32%)
on VDD and on VSS against 0.5%. Paths through the register files rest on
their typical-only view, so those figures are estimates. ``--only
placement,grid,macros,routing,drc,lvs`` passed every item on this layout
(drc on 76 of the die's 378 windows). ``--only
clocks,sdc,constrained,exceptions`` passed every item too, after 54 minutes,
most of it in the audit of each port at SS. It measured the register clock
arrival at 281.7 ps at SS, 214.1 ps at TT and 177.0 ps at FF, 32.4 ps of skew,
port registers within 14.2 ps and a clock slew of 34.5 ps at TT.
