Top, whole sign-off after the grid and lane fixes: routing, DRC and drop clean, port skew and slew open
=======================================================================================================

``signoff run signoff/hgs_top.toml --record -j 6`` (folder ``build/signoff/hgs_top``) at commit
``ba33243``, on ``top_final_18`` (``runs/top_route_27.rst``) and the slice of
``slice_signoff_6``, with nothing else on the machine. It ran for 2 hours 16 minutes. It ends::

    SIGNOFF FAIL hgs_top (not signed off): 24 passed; failed: routing, ir, drc; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, drop and DRC failed only because their pending rows no longer had anything to cover
("nothing fails under the pending row ...: remove the row"); those rows are now taken out of
``signoff/pending``. Lines of the report::

    PASS  slack        36 of 36 items passed, 937 s
    FAIL  ir           2 of 3 items passed, 2074 s
            fail pending/*: nothing fails under the pending row hgs_top:ir: remove the row
    OPEN  clocks       11 of 16 items passed, 7741 s
            fail port_skew/func/SS/core_clk: 0.05251 ns (at most 0.03545), u_trv3_port_station.g_lane[1].lane_data[103]$_DFF_P_/CLK at 0.5531, mean 0.6056; 2955 of 12810 port registers over
            fail slew/func/TT: 60.986 ps (at most 60), u_res1_port_station.control_out[8]$_DFF_P_/CLK; 7 of 27440 pins over
            fail port_skew/func/TT/core_clk: 0.044202 ns (at most 0.03545), u_wb1_port_station.g_lane[2].lane_data[15]$_DFF_P_/CLK at 0.5167, mean 0.4725; 1610 of 12810 port registers over
            fail port_skew/func/FF/core_clk: 0.039727 ns (at most 0.03545), u_wb1_port_station.control_out[3]$_DFF_P_/CLK at 0.4374, mean 0.3977; 465 of 12810 port registers over
    FAIL  drc          3 of 4 items passed, 7754 s
            fail pending/*: nothing fails under the pending row hgs_top:drc: remove the row
            note: the deck ran on 577 of the die's 2881 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 8010 s
    FAIL  routing      6 of 7 items passed, 8176 s
            fail pending/*: nothing fails under the pending row hgs_top:routing: remove the row
    OPEN  electrical   7 of 13 items passed, 934 s
            fail slew/func/SS: 44 pins over; worst load_slew19395/A 0.4315 ns (at most 0.32), u_wb1_port_station.g_lane[7].lane_data[12]$_DFF_P_/D 0.4265 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - check
     - ``top_signoff_10`` (``top_final_13``)
     - ``top_signoff_11`` (``top_final_18``)
   * - slack
     - met: setup +32.8 ps at SS, hold +7.5 ps at FF, both modes
     - met: setup +24.0 ps at SS, hold +7.1 ps at FF, both modes
   * - routing
     - 56 M7 spacing places at the 0.416 um straps
     - passes
   * - drc
     - 12 M7.AUX.3 markers at the same straps
     - passes (the deck's sample of 577 of 2,881 windows)
   * - ir
     - 1.78% VDD, 2.07% VSS
     - passes: 1.86% VDD (13.0 mV at ``u_slice1``), 1.41% VSS (9.9 mV)
   * - clocks, port skew at SS / TT / FF
     - 60.9 / 51.8 / 46.3 ps
     - 52.5 / 44.2 / 39.7 ps (limit 35.45)
   * - clocks, clock slew at TT
     - passes
     - 61.0 ps on 7 clock pins of ``u_res1_port_station``'s control
       registers (limit 60)
   * - electrical, slew over 320 ps at SS / TT / FF
     - 58 / 30 / 22 pins
     - 44 / 24 / 18 pins
   * - power, typical corner, workload run
     - 1,332 mW
     - 1,334 mW
   * - lvs, grid, levels, goals, audits, mutants
     - pass
     - pass

Open, with their causes (``signoff/pending``):

* Port skew: the early lanes are the traversal and result stations' and the late ones the north
  writeback stations'. The final stage's lane moves took out 4 clock delay cells and added 9, and
  stop where a lane would keep less than 10 ps of hold at its inputs or outputs
  (``runs/top_route_27.rst``). This is the third approach, after aims at the tree
  (``top_route_25``) and threshold-voltage swaps of the lanes' clock cells (``top_final_10`` to
  ``top_final_13``).
* Clock slew at TT on 7 clock pins of the result port station of slice 1, 1 ps over; new in this
  layout, not yet read.
* Slew on the writeback wires to the north strip: the wires detour along the strip on M6
  (``runs/top_route_27.rst``, Slew).

Sign-off's figures were written to ``runs/signoff.csv`` (``--record``).
