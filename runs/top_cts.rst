Top clock tree
==============

The top's clock tree was built with ``make cts-top`` at commit ``a823c5d``, on the
placement of the same commit (top_place_6), with the routed slice's abstract and
views (204.768 x 170.64 um, die 421.524 x 663.12 um). The figures below come from a
fresh global route of the saved design in a session for each corner, as
``flow/top/cts_report.tcl`` writes them (``build/top/4_cts/insertion_ss.txt`` and
``_ff.txt``). Nothing was routed in detail, and no parasitics were extracted.

The tree
--------

``core_clk`` enters at the southwest corner. Placed buffers carry it east along the
south strip, north through the channel between slices 2 and 3, where no cell can
stand, and up the spine to its centre: five SLVT BUFx16f, the first at the pin. A bar
of LVT BUFx16f crosses the spine, and a leg of one cell runs to each slice's clock pin
at the middle of its pin edge. Every path from the pin to a slice is 524 um of trunk
and 254 um of branch, on M6 and M7 at double width and spacing.

Taps on that tree feed the stations: one at the end of each leg for the slice's own
stations, one there too for the north strip's writeback stations (over the north
slice on M7), three at the bar's ends for the west traversal stations and the east
dispatch and result stations, and one at the centre for the core copy and the reset
flops. The tree builder makes a subtree of LVT buffers on each tap and on each clock
gate's output. Under each tap, every clock gate and every leaf of registers outside
the gates then gets buffers ahead of it until its registers arrive at the tap's aim:
the slice's port registers (pin arrival plus the slice's measured 276.4 ps at SS),
30 ps earlier for the stations that take inputs from the pins, and 40 ps later for
the writeback stations in the north strip. Setup and hold are then repaired with the
SS and FF views loaded, on the placement and again on global routes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - arrival at the slice clock pins (budget 330 ps at SS)
     - 411.9 to 414.8 ps
     - 323.6 to 325.2 ps
   * - slice port registers, pin mean and the slice's own insertion
     - 690.2 ps
     - 493.6 ps
   * - slice stations, mean of each slice's, and spread within one
     - 690.5 to 704.1 ps, 22 to 36 ps
     - 485.5 to 493.0 ps, 18 to 22 ps
   * - traversal and result port stations (lead 30 ps)
     - 662.2 and 665.4 ps
     - 459.0 and 458.3 ps
   * - writeback port stations (lag 40 ps)
     - 702.4 and 705.2 ps
     - 496.1 and 498.0 ps
   * - all station registers
     - 649.6 to 728.1 ps
     - 446.0 to 506.7 ps
   * - setup WNS / TNS
     - -118.0 / -1,668.6 ps
     - +145.9 ps / 0
   * - hold WNS
     - -1.1 ps
     - +0.4 ps

The hold buffers are 11,859 cells of 982 um2, 5.4% of the top's cell area. The tree
and its balancing take 1,324 cells (159 um2) and the subtrees 2,526 (395 um2).

How it came about
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Slice pins
     - Station registers
     - Hold buffers
   * - LVT H-tree, 80 um between cells
     - 526 ps
     - not balanced
     - not run
   * - LVT, 150 um between cells
     - 431 ps
     - 506 to 739 ps
     - not run
   * - SLVT trunk, taps delayed to the slice registers
     - 391 ps
     - 536 to 750 ps
     - 10,722 (SS only)
   * - registers outside the gates brought to the gated ones
     - 391 ps
     - 621 to 700 ps
     - 9,967 (SS only)
   * - repair again on global routes, SS and FF loaded
     - 
     - 624 to 725 ps
     - 24,414 (11%)
   * - traversal and result port stations 40 ps early
     - 409 to 412 ps
     - 608 to 730 ps
     - 13,371 (6.2%)
   * - every gate and leaf brought to its tap's aim, lead 30 ps, lag 40 ps
     - 412 to 415 ps
     - 650 to 728 ps
     - 11,859 (5.4%)

The first four rows are placement estimates within the run, the others come from
fresh global routes; all are at SS. Three findings decided the shape of the stage.

The tree builder balances each net that it builds, but not clock gates against the
registers outside them: a station's control flops came about 110 ps ahead of its data
flops behind the gates. Balancing every gate and leaf under a tap against the tap's
aim brought a slice's stations within 22 to 36 ps of each other at SS.

An input's least delay of 30 ps counts from the mean arrival through a reference
register, and the timer gives it no common clock path with the capturing register, so
the whole tree's 5% of early and late derate stands between them. On time, the
traversal and result port stations missed hold by up to 48 ps, which cost about 19,000
of 24,414 hold buffers. Clocking those stations 30 ps early cut the hold buffers to
11,859. More lead moves the misses to the traversal enables, whose inputs reach the
clock gates with their setup, and to the slice stations next to them.

The slice clock pins arrive at 412 to 415 ps against the plan's 330 ps. Per stage the
SLVT BUFx16f takes 30 to 50 ps and each 150 um of double-width wire another 30 to
45 ps at SS; every leg from the pin passes seven cells and two loaded branch points.
LVT all the way gave 431 ps on the placement estimate, SLVT all the way 373 ps, and
100 um between cells more, not less.

Open
----

- Insertion: with the slice's 276 ps behind its pins, every slice register and every
  station arrives after 650 ps at SS (649.6 to 728.1 ps), against the 650 ps allowed.
  The tree misses its 330 ps budget by about 83 ps, so the budget needs a new
  derivation, a faster trunk (SLVT branches too, about 18 ps) or less insertion inside
  the slice.
- Setup at SS: the worst paths run from the traversal and result slice stations into
  slices 0 and 1 (to -138 ps in the run's own routes) and from the writeback slice
  stations to the north strip (-57 ps). Their first wires detour on global routes
  around the crowded west end of slice 0's pin edge and across the north slices; the
  placement estimate sees them as straight. The run's own routes and a fresh global
  route of the same design differ by up to 227 ps on them (+1.1 and -225.9 ps in the
  run before the recorded one), so they need detailed routing to settle.
- 839 slew violations at SS on those detoured wires. Repairing the design on global
  routes inserted 39,780 buffers in one trial and was taken out again.
- Hold misses on fresh routes by 1.1 ps at SS; FF holds.
- The clock gate enables that cross a north slice (writeback of slices 2 and 3) read
  -47.8 ps in an earlier run, on the placement estimate after the tree; a station with eight clock gates
  of 64 registers in place of one of 512 would bring each gate's clock 30 to 40 ps
  nearer its registers' (an RTL change, not made).
- Not checked: detailed routing, extraction, the shift mode after the tree, and
  sign-off's own clock checks.
