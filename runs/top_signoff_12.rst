Top, whole sign-off of the layout for the new RTL: all met but port skew and slew
================================================================================

``signoff run signoff/hgs_top.toml --record -j 6`` (folder ``build/signoff/hgs_top``) at commit
``a65e885``, on ``top_final_20`` (``runs/top_route_30.rst``) and the slice of
``slice_signoff_7``, with only the project's own checks beside it. It ran for 2 hours 18 minutes
and ends::

    SIGNOFF OPEN hgs_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both open checks fail only on items that ``signoff/pending`` lists. Lines of the report::

    OPEN  electrical   7 of 13 items passed, 851 s
            fail slew/func/SS: 44 pins over; worst u_wb0_port_station.g_lane[6].lane_data[60]$_DFF_P_/D 0.5168 ns (at most 0.32)
    OPEN  clocks       11 of 16 items passed, 7862 s
            fail port_skew/func/SS/core_clk: 0.045545 ns (at most 0.03545), u_trv1_port_station.g_lane[7].lane_data[111]$_DFF_P_/CLK at 0.5247, mean 0.5703; 667 of 12810 port registers over
            fail slew/func/TT: 60.229 ps (at most 60), u_wb2_port_station.control_out[2]$_DFF_P_/CLK; 5 of 27445 pins over
            fail port_skew/func/TT/core_clk: 0.038189 ns (at most 0.03545), u_wb2_port_station.g_lane[0].lane_data[48]$_DFF_P_/CLK at 0.4821, mean 0.444; 256 of 12810 port registers over
            fail port_skew/func/FF/core_clk: 0.037702 ns (at most 0.03545), u_wb2_port_station.g_lane[7].lane_data[58]$_DFF_P_/CLK at 0.4109, mean 0.3732; 251 of 12810 port registers over
    PASS  ir           2 of 2 items passed, 2164 s
    PASS  drc          3 of 3 items passed, 7894 s
            note: the deck ran on 577 of the die's 2881 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 8288 s

.. list-table::
   :header-rows: 1

   * - check
     - ``top_signoff_11`` (``top_final_18``)
     - ``top_signoff_12`` (``top_final_20``)
   * - slack, both modes, every corner
     - setup +24.0 ps at SS, hold +7.1 ps at FF
     - setup +33.6 ps at SS, hold +6.5 ps
   * - clocks, port skew SS / TT / FF (limit 35.45 ps)
     - 52.5 / 44.2 / 39.7 ps, 2,955 registers over at SS
     - 45.5 / 38.2 / 37.7 ps, 667 registers over at SS
   * - clocks, clock slew at TT (limit 60 ps)
     - 61.0 ps on 7 pins
     - 60.2 ps on 5 pins
   * - electrical, slew over 320 ps at SS / TT / FF
     - 44 / 24 / 18 pins
     - 44 / 21 / 11 pins, worst 516.8 ps
   * - ir, static drop VDD / VSS (limit 2%)
     - 1.86% / 1.41%
     - 1.86% / 1.61%
   * - power, typical corner, workload run
     - 1,334 mW
     - 1,340 mW
   * - mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - routing, drc, lvs, grid, levels, goals, audits, bench, equivalence
     - pass
     - pass

Slew
----

The flow's final stage counted 10 pins over the limit on its own extraction, and split 3 nets
(``runs/top_route_30.rst``); sign-off counts 44. On the same layout, the flow's extraction
(``build/top/6_final.spef``) gives these pins 1.2 to 1.6 times less slew than sign-off's, for
example::

    pin                                                   flow     sign-off (ps)
    u_wb0_port_station.g_lane[6].lane_data[60]$_DFF_P_/D  348.0    516.8
    u_wb0_port_station.g_lane[6].lane_data[44]$_DFF_P_/D  324.9    510.1
    u_wb0_port_station.g_lane[7].lane_data[28]$_DFF_P_/D  266.0    419.3
    u_regs._2941_/A1                                      223.7    328.1

The ratio holds at the register file in the spine too, so it is not only the slices' metal
under the wires, which the flow sees as an abstract. The flow's repairs and splits aim at 320 ps
on the lower figures. The next layout should repair slew with a margin that covers this ratio,
and split every wire over a slice above it.

Port skew and clock slew
------------------------

Port skew fell at every corner with the new tree, and 667 port registers stand over at SS,
against 2,955. The early traversal lanes and late writeback lanes are those of
``top_signoff_11``, still held by hold at the ports. Clock slew at TT is 0.2 ps over on five
control registers of the writeback port station of slice 2.

Both stand in ``signoff/pending``. The slice's own whole run (``slice_signoff_7``) passes, so the
unit is not signed off only for these two checks.
