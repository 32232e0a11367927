Top, whole sign-off run on the reworked grid and clock rule
===========================================================

Run ``top_signoff_4``: ``signoff run signoff/hgs_top.toml -j 8`` at commit ``ad528e1``, on the
routed top of ``top_route_10`` / ``top_final_4`` and the slice of ``slice_signoff_4``, from a
snapshot of the build folder (the layout files compared equal to the build's). It ran 2 hours
24 minutes; the constraint audits, which ran over their time-out in ``top_signoff_3``, ended
within it at patience 12 (about 2 hours each). The lock check is N/A in a snapshot outside
the checkout; CI compares the lock.

Verdict
-------

::

    SIGNOFF FAIL hgs_top (not signed off): 20 passed; failed: slack, constrained, exceptions,
    record; open: ir, drc, clocks, electrical, sdc; not applicable: lock, frozen, antenna,
    rebuilt, faults

Passed: size, structure, design, equiv, bench, crossings, placement, rtl, coverage, gatesim,
grid, macros, power, parasitics, corners, lvs, mutants, routing, levels, goals.

slack, constrained and exceptions fail only on their pending rows, which no longer fail:

::

    FAIL  slack        36 of 37 items passed, 887 s
            fail pending/*: nothing fails under the pending row hgs_top:slack: remove the row
    FAIL  exceptions   3 of 4 items passed, 7286 s
            fail pending/*: nothing fails under the pending row hgs_top:exceptions: remove the row
    FAIL  constrained  19 of 20 items passed, 7287 s
            fail pending/*: nothing fails under the pending row hgs_top:constrained: remove the row

Setup and hold are met at every corner in both modes: worst setup +29.1 ps, worst hold
+3.5 ps (from -16.4 ps func and -27.7 ps shift at FF in ``top_signoff_3``).

Misses
------

::

    fail slew/func/SS: 208 pins over; worst u_wb1_port_station.g_lane[0].lane_data[9]$_DFF_P_/D 0.506 ns (at most 0.32)
    fail slew/func/TT: 12 pins over
    fail slew/func/FF: 10 pins over
    fail port_buffers: 3 ports meet logic with no buffer or pad between: trv0_valid[2], trv2_valid[0], trv2_valid[6]
    fail drop/VDD: 2.949 % (at most 2), 20.6 mV at u_slice0 (102.384, 519.74)
    fail drop/VSS: 3.4924 % (at most 2), 24.4 mV at u_slice2 (102.384, 143.86)
    fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (384.40, 482.17) in hgs_top, (384.40, 482.15) in hgs_top
    fail port_skew/func/SS/core_clk: 0.062069 ns (at most 0.03545), u_wb3_port_station.control_out[1]$_DFF_P_/CLK at 0.6624, mean 0.6004; 2718 of 12810 port registers over
    fail input_delay/shift: dsp0_credit, dsp0_peer_up, dsp1_credit and 6545 more: [0.03, 0.32] ns against the mean clock arrival at SS (min at most 0, max at least 0.32)
    fail record: hold_slack_ns 0.003528, power_mw 1340.1, setup_slack_ns 0.029074 against runs/signoff.csv; 4 figures not recorded

Diagnosis and next fix
----------------------

- **slew** (208 pins at SS, from 345): 142 are short nets that the router led far round the
  congested west traversal corners and the slice 1 result station (a scan flop's output to
  the next scan input, 10.7 um apart, routed over 119.6 um), 37 are writeback wires that cross
  a north slice on M7 from a small driver (BUFx5, 179 um apart, 280 um routed). Next: room for
  routes at the traversal corners at placement, and a strong driver on every wire that
  crosses a slice.
- **port_buffers**: the setup repairs on the global routes took out the input buffers of three
  traversal valid ports, whose paths to the port stations' clock gates are the top's
  tightest. Next: keep the ports' buffers (``repair_timing -skip_buffer_removal`` around them,
  or ``set_dont_touch`` once sized).
- **ir**: the run counts each slice at the 297.4 mW of its own run (1,340 mW in all; 149 mW,
  the top's cells alone, in ``top_signoff_3``), and the worst drop is now where the slices
  draw their current through the M7 to M9 grid above them. The spine's own drop fell with the
  denser M5 and M6 straps. The slice's current enters the grid at one point 37.5 um inside its
  pin edge, where sign-off finds the worst drop. The layout tool's own analysis of this layout
  with the slices' power read 20.1 mV on VDD and 19.5 mV on VSS, and 18.6 and 16.4 mV with M8
  straps every 6 um per net instead of 8 (M8 and M9 are at the deck's 2 um width limit), not
  enough alone. Next: more M7 to M9 straps and vias above the slices' feed points.
- **drc**: M7.W.2 is gone (M7 straps of 0.544 um). Two M5 spacing markers remain at one place
  on the slice 1 pin edge (384.40, 482.16).
- **clocks**: sign-off holds port registers within 5% of the period (35.45 ps) of their mean.
  The port stations are clocked 30 ps early (traversal and result inputs, for hold) and the
  north writeback stations 25 ps late (for the wires across the north slices), which puts
  2,718 of 12,810 port registers outside it. Next: clock the port stations on time and repair
  hold at those inputs with buffers, within the 7% limit.
- **sdc**: the shift mode's core inputs had 30 ps of least delay (commit ``ad528e1``); the
  specification's limits give that mode [0, 320] ps. Reverted at ``865cb11`` (the layout is
  unchanged, since the flow times on the functional constraints); ``top_signoff_5`` judges the
  constraints and the shift mode's hold again.
- **record**: ``runs/signoff.csv`` holds ``top_signoff_3``'s figures; ``top_signoff_5`` runs
  with ``--record``.

Run ``top_signoff_5``
---------------------

``signoff run signoff/hgs_top.toml --only slack,sdc,constrained,exceptions,clocks,power
--record`` at commit ``865cb11`` (the shift constraints back at 0 ps of least input delay), on
the same layout. Power passed (1,340 mW with the slices). Slack:

::

    OPEN  slack        33 of 36 items passed, 897 s
        fail hold/shift/SS: -0.026472 ns (at least 0), trv1_rec[61] to u_trv1_port_station.g_lane[0].lane_data[61]$_DFF_P_/D; 3224 of 61786 endpoints miss, by 31.66 ns in all
        fail hold/shift/TT: -0.024855 ns (at least 0), trv1_rec[45] to u_trv1_port_station.g_lane[0].lane_data[45]$_DFF_P_/D; 4010 of 61786 endpoints miss, by 35.82 ns in all
        fail hold/shift/FF: -0.026025 ns (at least 0), wb3_credit to u_wb3_port_station.control_out[2]$_DFF_P_/D; 4925 of 61786 endpoints miss, by 49.55 ns in all

The scan flops' hold checks on their functional input stand in the shift mode too, so the
inputs' 0 ps of least delay in that mode needs the hold repair that the flow ran a second time
up to ``top_final_3`` (13,558 buffers, hold buffers 9.56% against 7%). Next: repair the shift
mode's hold at the input ports within the 7%, for example with delay cells at the ports'
first registers. The run's constraint audits had not ended when this was written.
