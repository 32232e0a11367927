Top, first whole sign-off run
=============================

``signoff run signoff/hgs_top.toml --record -j 4 --out build/so/top_full`` on the routed top of
run ``top_route_6`` (commit ``9bb6256``, its route with 31 markers left at the east edge),
with the routed slice of ``slice_signoff_3`` under the ``hgs_slice`` macro entry (its LEF,
GDS and the three timing views, each written in a session of its own). Both modes, ``func``
and ``shift``, at SS, TT and FF. A clean-clone CI run went beside it for its first 50
minutes.

Results
-------

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  design       14 of 14 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 432 s
    FAIL  gatesim      0 of 10 items passed, 519 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: hgs_restore.sv:706: Assertion failed in hgs_top_tb.dut.u_u_slice1.u_restore.unnamedblk35: restore: warp 0 written more o
    PASS  coverage     4 of 4 items passed, 529 s
    PASS  grid         7 of 7 items passed, 927 s
    FAIL  lvs          6 of 7 items passed, 1233 s
            fail shorts: 3 shorts: dsp0_rec[404] to dsp0_rec[406], dsp1_rec[659] to dsp1_rec[661], res2_data[347] to res2_data[349]
    PASS  macros       7 of 7 items passed, 1519 s
    FAIL  parasitics   0 of 3 items passed, 1766 s
            fail SS: 23 of 136482 loaded nets have no or partial parasitics (unrouted or open?): clock_bar_east_1, clock_bar_west_1, clock_leg_u_slice0_1, clock_leg_u_slice1_1, clock_leg_u_slice2_1 and 18
            fail TT: 23 of 136482 loaded nets have no or partial parasitics (unrouted or open?): clock_bar_east_1, clock_bar_west_1, clock_leg_u_slice0_1, clock_leg_u_slice1_1, clock_leg_u_slice2_1 and 18
            fail FF: 23 of 136482 loaded nets have no or partial parasitics (unrouted or open?): clock_bar_east_1, clock_bar_west_1, clock_leg_u_slice0_1, clock_leg_u_slice1_1, clock_leg_u_slice2_1 and 18
    FAIL  electrical   7 of 13 items passed, 1767 s
            fail slew/func/SS: 398 pins over; worst rebuffer62737/A 0.5994 ns (at most 0.32), load_slew18658/A 0.5854 ns (at most 0.32)
            fail slew/func/TT: 29 pins over; worst rebuffer62737/A 0.5761 ns (at most 0.32), load_slew18658/A 0.5649 ns (at most 0.32)
            fail slew/func/FF: 21 pins over; worst rebuffer62737/A 0.5635 ns (at most 0.32), load_slew18658/A 0.5544 ns (at most 0.32)
            fail slew/shift/SS: 398 pins over; worst rebuffer62737/A 0.5994 ns (at most 0.32), load_slew18658/A 0.5854 ns (at most 0.32)
            fail slew/shift/TT: 29 pins over; worst rebuffer62737/A 0.5761 ns (at most 0.32), load_slew18658/A 0.5649 ns (at most 0.32)
            fail slew/shift/FF: 21 pins over; worst rebuffer62737/A 0.5635 ns (at most 0.32), load_slew18658/A 0.5544 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 1770 s
            fail setup/func/SS: -0.010076 ns (at least 0), wb1_credit to u_wb1_port_station.control_out[2]$_SDFF_PP0_/D; 7 of 61746 endpoints miss, by 0.04053 ns in all
    PASS  corners      11 of 11 items passed, 1770 s
    PASS  mutants      2 of 2 items passed, 6550 s

The run had not ended when this record was written, 2 hours in: drc was on its 263rd
window, and routing, placement, structure, crossings, equiv, rtl, power, ir, clocks, sdc,
constrained and exceptions had not reported (the audits of the SS corner behind the last
four ran over 75 minutes). They are not recorded here: the run gives no verdict yet, and
the top's IR drop, DRC and constraint checks are still to be judged.

Diagnosis
---------

- **lvs**: the three shorts are the router's unclosed markers at the east edge, where M6
  pins stand under the end of an M6 supply strap (``runs/top_route_2.rst``).
- **gatesim**: every gate-level run of the top stops on an assertion inside a slice
  (``dispatch: hold does not match the waiting first beat`` at time 0 in the all-ones run,
  ``restore: warp 0 written more often than accepted`` in the seeded ones). The slices are
  simulated from their RTL inside the top's gate netlist. ``core_rst_n`` is registered at the
  top and again on its way to each slice in plain flops, since the kit's scan flops have no
  asynchronous reset; from a power-up state of ones those registers hold the slices out of
  reset for their first cycles, and the slice's assertions, armed by ``rst_n`` alone, fire on
  their power-up state. The RTL bench, whose registers start at 0, does not show it. The RTL
  is frozen and was not changed for it in this run; arming the assertions after a first reset
  is the fix to weigh.
- **electrical**: slew over the 320 ps limit on 398 pins at SS (29 at TT, 21 at FF), worst
  ``rebuffer62737/A`` at 599 ps on a 75 fF net. The routing stage repairs setup and hold on
  the global routes but not slew and capacitance, and the flow's own report of the routed
  top lists the same pins. A ``repair_design`` on the global routes is the next fix.
- **parasitics**: 23 of 136,482 loaded nets read as having no or partial parasitics, among
  them the clock trunk's bar and leg nets, which carry the double-width rule
  ``clock_double``. The flow's own extraction of the same design gives them full
  parasitics. In sign-off's own SPEF, ``clock_bar_east_1`` has a resistor network that
  joins its driver to all four loads, with one load's pin node at zero capacitance; why
  the check reads it as partial is not yet found.
- **slack**: func SS setup -10.1 ps (``wb1_credit`` into the writeback port station's
  control register), 7 of 61,746 endpoints, 40.5 ps in all. The flow's own extraction read
  -24.3 ps and flat timing -13.6 ps, on other endpoints of the same kind (port inputs and
  outputs at the stations). Hold passes at every corner in both modes.

Every miss stands in ``signoff/pending`` under ``hgs_top:`` with its figure.
