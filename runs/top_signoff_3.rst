Top, whole sign-off run on the routed top with no markers
=========================================================

``signoff run signoff/hgs_top.toml --record -j 8 --out build/so/top_full3`` at commit
``00003c9``, on the final stage of run ``top_final_3`` (the route of ``top_route_7``, 0 router
markers), with the routed slice of ``slice_signoff_3`` under the ``hgs_slice`` macro entry (its
LEF, GDS and the three timing views, each written in a session of its own). Both modes,
``func`` and ``shift``, at SS, TT and FF. The run read copies of the layout files, so that the
build folder stayed free for other runs, and it ran whole: 92 minutes, with layout runs of 8
threads beside it for about half of that time. The stopped runs before it are
``top_signoff_1`` (``runs/top_signoff_1.rst``) and ``top_signoff_2`` (``runs/runs.csv``).

It ends::

    SIGNOFF FAIL hgs_top (not signed off): 15 passed; failed: gatesim, structure, crossings,
    ir, drc, lvs, parasitics, clocks, sdc, constrained, exceptions, levels; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

Results
-------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 53 s
    FAIL  structure    4 of 6 items passed, 62 s
            fail constant_output: 2 constant outputs not listed: ahb_hreadyout, ahb_hresp
            fail unread_input: 26 unread inputs not listed: ahb_haddr[0], ahb_haddr[1], ...
    PASS  design       14 of 14 items passed, 68 s
    PASS  bench        13 of 13 items passed, 167 s
    FAIL  crossings    1 of 2 items passed, 195 s
            fail unlisted/func: 527 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  placement    4 of 4 items passed, 228 s
    PASS  coverage     4 of 4 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 269 s
    FAIL  gatesim      18 of 19 items passed, 920 s
            fail pending/*: nothing fails under the pending row hgs_top:gatesim: remove the row
    PASS  power        4 of 4 items passed, 1129 s
    PASS  grid         7 of 7 items passed, 1166 s
    FAIL  parasitics   3 of 4 items passed, 1223 s
            fail pending/*: nothing fails under the pending row hgs_top:parasitics: remove the row
    OPEN  electrical   7 of 13 items passed, 1224 s
            fail slew/func/SS: 345 pins over; worst u_wb1_port_station.g_lane[4].lane_data[45]/D 0.4989 ns
            (TT 26 pins, FF 19 pins; shift the same)
    PASS  corners      11 of 11 items passed, 1227 s
    OPEN  slack        32 of 36 items passed, 1230 s
            fail hold/func/TT: -0.003783 ns, 6 of 61786 endpoints
            fail hold/func/FF: -0.016388 ns, u_wb0_slice_station...lane_data[447]/QN to
                 u_wb0_port_station.g_lane[6].lane_data[63]/D; 38 endpoints
            fail hold/shift/TT: -0.00446 ns, 8 endpoints
            fail hold/shift/FF: -0.027716 ns, wb0_peer_up to u_wb0_port_station.control_out[3]/D; 44
    PASS  macros       7 of 7 items passed, 1483 s
    FAIL  ir           0 of 2 items passed, 2080 s
            fail drop/VDD: 3.9861 % (at most 2), 27.9 mV at input498 (421.254, 382.05)
            fail drop/VSS: 4.7159 % (at most 2), 33 mV at u_wb1_port_station._0990_ (412.236, 481.14)
    PASS  mutants      2 of 2 items passed, 3588 s
    ERROR sdc, exceptions, constrained, clocks   0 of 1 items passed, 4976 s
            error run: openroad had not finished after 60 minutes (patience = 3)
    FAIL  lvs          7 of 8 items passed, 5199 s
            fail pending/*: nothing fails under the pending row hgs_top:lvs: remove the row
    PASS  routing      6 of 6 items passed, 5380 s
    FAIL  drc          3 of 4 items passed, 5501 s
            fail rule/M7.W.2: 84 of 'Max. horizontal width of M7 : 640nm' at (43.00, 329.36) ...
            note: the deck ran on 577 of the die's 2881 windows
    FAIL  levels       0 of 1 items passed, 0 s
            fail hgs_slice: no run of its own has judged this GDS
    PASS  goals        1 of 1 items passed, 0 s

Figures that the run wrote (``runs/signoff.csv``): 32,000 records per 1,000 cycles (also at the
minimum of 9 credits), 149.0 mW, cell area 17,384 um2, setup slack +5.6 ps, hold slack
-27.7 ps, 58,257 synthesized cells.

Diagnosis and what was done after it
------------------------------------

- **gatesim, parasitics, lvs**: every real item passes; each failed only because its row in
  ``signoff/pending`` was no longer needed. The rows were removed (commit ``eb6c85e``). The
  gate-level runs pass since the RTL's checks start at the first reset (``575dfef``), the
  parasitics and the netlist readers since the final stage renames nets named as instances,
  and lvs since the route has no marker.
- **structure, crossings**: the register file's two constant AHB outputs and 26 unread AHB
  inputs, and the top's crossings, were not yet listed. They were listed with their reasons
  (commit ``4392480``), and ``signoff --only structure,crossings`` then passed 7 of 7 and 7 of
  7 items on the same layout (``build/so/top_struct``).
- **sdc, exceptions, constrained, clocks**: the SS audit behind them ran over the 60 minutes
  that the default patience allows, as in ``top_signoff_1``. The configuration now sets
  ``patience = 6``, and the four checks were run again on their own (``top_audit``).
- **drc**: the top's M7 supply straps are 1.0 um wide, and the kit's deck allows at most
  0.64 um on M7; the 84 markers are the 84 straps, each whole. The straps must be
  made narrower and more of them placed (the plan's M7 sizing for 160 mA a slice), which moves
  the grid and so the route: a next step, together with the IR drop.
- **ir**: 3.99% on VDD and 4.72% on VSS against 2.0%; 45,206 and 59,548 pins over 2%, worst
  toward the east and along the north slices' lower edge. The spine's M5 and M6 straps are
  light and carry the slices' current to M7; the grid is to be reworked with the M7 straps.
- **slack**: setup met everywhere. Hold misses at FF and TT are all into the wb0 and wb2 port
  stations; their capture clock crosses slice 0 on a 175 um M7 wire that the router wrote at
  the least width (the clock rule's double width kept as taper on M6 and M7), and the sign-off
  timing gives its load 78 ps at FF where the flow's own gives 53 ps, so the flow's hold repair
  (+6.3 ps at FF in its own view) does not see the miss.
- **electrical**: 345 slew pins at SS, mostly scan flops whose output also drives the next
  scan input; repairs on the routed wires jam the west traversal stations' corners
  (``runs/top_route_7.rst``).
- **levels**: the slice's whole run of ``slice_signoff_3`` was made at the RTL before the
  checks' change; the slice was run whole again at the current RTL (``slice_signoff_4``).
