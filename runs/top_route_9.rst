Top, grid and clock rule rework: IR drop, M7 width, north-west hold, hold buffers, slew
=======================================================================================

Runs ``top_cts_4``, ``top_route_9``, ``top_route_10`` and ``top_final_4`` (``runs/runs.csv``),
from the routed slice of ``slice_signoff_4``. Every run used 8 threads. The layout of
``top_route_10`` is the one committed at ``ad528e1``.

What the whole run ``top_signoff_3`` asked for
-----------------------------------------------

- drc: rule M7.W.2 (at most 0.64 um of M7 across) on all 84 M7 supply straps, 1.0 um wide.
- ir: 3.99% static drop on VDD and 4.72% on VSS, against 2.0%.
- slack: hold at FF -16.4 ps (func) and -27.7 ps (shift) into the wb0 and wb2 port stations.
- electrical: slew over 320 ps on 345 pins at SS.
- the project's own checks: hold buffers 9.56% of the cell area (limit 7%), latest clock sink
  651.2 ps (limit 650 ps), flat func SS setup -4.9 ps.

Diagnosis
---------

**IR drop.** Sign-off's drop map, read in 30 um tiles, was near 0 in the middle of the spine
and 13 to 33 mV in the slice station bands along the north and south edges of the spine and at
the east port stations. The grid there was M1 and M2 rails, M5 straps of 0.12 um every 10.8 um
per net and M6 straps of 0.288 um every 21.6 um per net: each M5 strap carried a 10.8 um wide
column of cells for up to 10.8 um to an M6 strap of its net, which a hand estimate puts at about 12 mV in the
station bands, and the east-most cells' VDD rails ran 9 um past the last VDD strap. The drop
analysis of the layout tool on the routed top of ``top_final_3`` (the same cells, an input
activity of 0.2, the kit's layer resistances, the bump feed points of signoff/hgs_top.bumps.toml)
gave the same map, at 36.5 mV on VDD and 21.3 mV on VSS, and served to compare grids before a
layout run (not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - M5 (width @ pitch per net)
     - M6
     - M7
     - M8
     - VDD, VSS worst
   * - 0.12 @ 10.8 um
     - 0.288 @ 21.6
     - 1.0 @ 10.0
     - 2.0 @ 10.0
     - 36.5, 21.3 mV (grid of ``top_final_3``)
   * - 0.216 @ 10.8
     - 0.288 @ 10.8
     - 0.544 @ 5.0
     - 2.0 @ 10.0
     - 21.3, 8.7 mV (VDD: the east dead end)
   * - 0.12 @ 5.376
     - 0.288 @ 10.8
     - 0.544 @ 6.0
     - 2.0 @ 8.0
     - 6.5, 7.6 mV
   * - 0.12 @ 5.376
     - 0.288 @ 21.6
     - 0.544 @ 5.8
     - 2.0 @ 8.0
     - 11.6, 12.5 mV
   * - 0.12 @ 5.4
     - 0.288 @ 10.8
     - 0.544 @ 5.8
     - 2.0 @ 8.0
     - 8.3, 7.0 mV (``top_route_10``)

M7 takes 0.544 um, the widest of the deck's widths under the 0.64 um of rule M7.W.2, at about
the conductance of the old straps. M8 carries no signal, so its straps stand closer.

**North-west hold.** Both the flow's and sign-off's extraction of the 175 um M7 clock wire
across slice 0 to the north-west writeback stations had about 2.36 kOhm and 35 fF, but
distributed differently, and OpenROAD's timer gave the buffer behind it 53.1 ps with the
flow's parasitics and 78 ps with sign-off's (the same -16.4 ps as sign-off with the latter). The
router had written every H-tree wire at the least width as taper, without the rule's double
spacing (the router's message is in tools/README.rst: the deck's M6 and M7 widths go from 32 nm to 160 nm, and it keeps
no wider rule there), so that wire ran beside a long neighbour at the least spacing, with 26
to 28 fF of its 35 fF as coupling.

**Hold buffers.** The second hold repair, with every core input's least delay at 0 for the
shift mode, inserted 11,555 buffers in the clock tree stage and 2,003 in routing. The plan's
least input delay, 30 ps, is the sending unit's clock-to-output at FF, which holds in both modes.

**Slew.** Most pins over the limit were on nets that the router led round the west traversal
corners (a scan flop's output to the next flop 0.5 um away, routed over 164.6 um) or on the
writeback wires that cross a north slice on M7 with a small driver.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top_cts_4``
     - shift constraints with a least input delay of 30 ps and one hold repair; 25 ps more hold
       uncertainty at the wb0 and wb2 port stations in the flow's hold repair; slew and load
       repaired with 35% and 20% in hand; the H-tree built under a rule of double spacing at
       the least width; new grid with M5 at 2.688 um
     - the estimates priced the least width on the trunk far above extraction (a 149 um wire
       at 74 ps, 22 ps extracted in ``top_route_7``): slice clock pins 406.7 ps against the
       330 ps budget. Stopped after the clock tree stage; the tree is built and balanced under
       the double-width rule again, and its nets take the double-spacing rule just before the
       detailed route. The writeback lag went from 40 to 25 ps, since at 40 ps the north
       stations' aim alone stood above the 650 ps insertion limit
   * - ``top_route_9``
     - as ``top_cts_4`` with those two changes
     - slice clock pins 334.9 ps (placement estimate); global routes -118.6 ps before repair,
       -45.5 ps after, hold +6.9 ps; 5% of the die over the detailed router's capacity, up to
       150% near (404.7, 242.8) um; detailed route 42,260, 1,830 after five passes and 1,567
       after ten, 445 of them at the east pins (the pins' wires could not leave M4 before the
       via stacks of the M5 straps 2.9 and 5.6 um inside the edge). Stopped
   * - ``top_route_10``
     - M5 straps every 2.7 um, so that the last stands 3.7 um inside the east edge, as the old
       grid's last strap did
     - global routes -123.5 ps before repair, -5.9 ps after, hold +5.3 ps; up to 130% near
       (306.7, 482.2) um; **0 router markers, 0 antenna faults**; 121 um of H-tree wire written
       as taper (1,794 um in ``top_route_7``)
   * - ``top_final_4``
     - final stage without repairs
     - flow timing on its extraction: SS setup -6.2 ps (TNS -40.2 ps, port station to the east
       output ports), hold +8.3 ps at SS and +5.7 ps at FF, shift FF +5.7 ps; 432 slew and load
       violations at SS; 116,593 cells, 17,263.4 um2

A trial with a pair of M5 straps 5.5 and 3.7 um inside the east edge after an 8 um gap (the
layout tool's drop analysis: 13.2 and 10.2 mV, worst in the gap) was started beside
``top_route_10`` and stopped before routing once ``top_route_10`` had closed.

Own checks on ``top_final_4``
-----------------------------

::

    PASS top slvt: 6.4% of 116593 cells, at most 32% (RVT 76.3%, LVT 17.3%, SLVT 6.4%)
    PASS top hold_buffers: 5.21% of 17263.4 um2 cell area (14364 buffers, 898.9 um2), under 7%
    PASS flat setup func SS: WNS +4.0 ps, TNS 0.0 ps, failing endpoints 0
    PASS flat hold func SS: WNS +14.6 ps, TNS 0.0 ps, failing endpoints 0
    PASS flat hold func FF: WNS +4.2 ps, TNS 0.0 ps, failing endpoints 0
    PASS flat hold shift FF: WNS +4.2 ps, TNS 0.0 ps, failing endpoints 0
    PASS clock budget u_slice0 pin: arrival at the clock pin 321.2 ps at SS, budget 330 ps, -8.8 ps (within 15)
    PASS clock insertion SS: latest of 116872 flops and register file clock pins 631.2 ps from the corner pin, at most 650 (plan 610)
    PASS clock skew unit SS: 91.3 ps over every flop and register file clock pin, at most 120
    FAIL clock port registers u_slice3 FF: slice port registers 12.1, slice station 19.5, port station 54.5 ps from the port registers' mean 400.9 ps; working target 25

These flat timing figures are under the shift constraints of ``ad528e1`` (30 ps of least input
delay). Under those of ``865cb11`` (0 ps, the specification's limit for that mode) the shift
mode's hold reads -11.5 ps at SS (862 endpoints) and -4.1 ps at FF (92), from the core inputs
into the port stations (clean-clone CI run of ``f143c77``).

The slice clock pins arrive at 320.2 to 322.3 ps in flat timing; the final stage's own report,
which reads the slices' timing views with the clock pin's load alone, gives 341.1 to 343.3 ps.

Sign-off
--------

Checks run on this layout before the whole run (stopped once their figures were read, so that
the whole run ``top_signoff_4`` could start): grid 7 of 7; timing at SS, TT and FF in both modes
with sign-off's extraction: setup met everywhere (func SS worst +29.1 ps), hold +3.5 ps at SS,
+5.1 ps at TT and +4.0 ps at FF in both modes (from -16.4 and -27.7 ps); slew over the limit on
about 208 pins at SS (71 in the slice 0 traversal station at the west corner, 29 in the slice 1
result station, 31 in the writeback port stations) and 9 at FF. The whole run is recorded in
``runs/top_signoff_4.rst``.
