Slice, first sign-off
=====================

The first routed slice on the corrected outline (Slice routed on the corrected
outline, commit ``9146d8c`` with the skew bound of 45 ps) went through
``signoff run signoff/hgs_slice.toml --out build/slice/so_full``, after a
quick run with ``--only slack,electrical,clocks --out build/slice/so_quick``.
The whole run was killed by the machine's memory limit after 64 minutes,
while the quick run and a second layout run were going beside it, so it gave
no verdict. Every check that had finished is below. The clocks, sdc,
constrained and exceptions checks had not: their audit of the SS corner ran
over 40 minutes in both runs, and the quick run was stopped to leave the
memory to the whole one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, grid, bench, macros, coverage, crossings, equiv, rtl, mutants
     - pass
   * - placement, routing, drc (on 76 of 378 windows), parasitics, corners
     - pass
   * - slack, electrical
     - pass: setup +32.1 ps at SS, hold +4.1 ps at FF, shift hold +1.9 ps at FF
   * - power
     - pass, 295 mW at TT
   * - lvs
     - fail: wells, 267 n-wells reach no tap
   * - ir
     - fail: 1.07% on VDD and 1.12% on VSS, against 0.5%
   * - gatesim
     - fail: 0 of 22 runs

N-wells
-------

::

  fail wells: 267 n-wells reach no tap (fill every row): 22.356,163.35 um,
  22.356,162.27 um, 22.356,161.73 um, ...

Traced in the GDS, each was the n-well of one row in channel A from 14.69 to
30.02 um. The half-density keep-outs at the pin edges of the two register
file columns beside the channel (10.64 to 14.69 and 30.02 to 34.07 um) had
no cell and no fill, so the well stopped at them, and the only taps of those
24 um rows were the end caps beyond them. The keep-outs now go before fill.
The next GDS had 860 n-wells, each with a tap, and lvs passed 7 of 7.

Static drop
-----------

::

  fail drop/VDD: 1.0654 % (at most 0.5), 7.46 mV at u_store.g_bank[7].g_half[0].u_ram.u_macro
  fail drop/VSS: 1.1169 % (at most 0.5), 7.82 mV at u_store.g_bank[7].g_half[0].u_ram.u_macro

The check feeds each net over its M6 straps. Every register file draws about
14 mA (9.8 mW with the 2 mW assumed for it), and reaches the straps through
its own M4 rails, V4, the one or two M5 straps over it and V5, so all 24 read
5.3 to 7.8 mV. Of the cells, 34 on VSS and 27 on VDD read over 3.5 mV, up to
4.4 mV. All but two clock buffers lie on the bottom rows at the east edge,
whose rails ran 4.6 um beyond the last M5 strap. We rebuilt the grid of
the routed slice in a scratch session and ran the check's own analysis on it:

.. list-table::
   :header-rows: 1

   * - M5 straps in the core, over the register files
     - Worst drop on VDD
   * - 5.4 um, none of their own (as routed)
     - 7.46 mV (1.07%)
   * - 2.7 um, 2.16 um
     - 3.81 mV (0.54%)
   * - 2.7 um, 1.08 um
     - 2.24 mV (0.32%)

The grid now has the last pair. On the routed slice the ir check read 2.21
mV (0.32%) on both nets. With the denser straps the router left three rings
of M1 wire on clock leaf nets, which the wiring check stopped on, and the
routing hook now opens them.

Scan input hold
---------------

The layout with those two fixes failed one hold check in shift mode at FF:

::

  fail hold/shift/FF: -0.005232 ns (at least 0), scan_in[0] to
  u_ingress.g_port[0].rec[25]$_DFF_P_/SI

The flow repairs hold in the functional mode, where the scan inputs had the
earliest input delay of the other pins (15 ps), while shift mode allows 0 ps.
The functional constraints now take 0 ps for the scan inputs as well, which
the port budget's 15 ps still allows. slack then passed 36 of 36, with hold
+4.5 ps at FF in both modes.

Gate simulation
---------------

Every run of the synthesized netlist from a random or all-ones start fails in
the second cycle of reset, and the routed netlist's workload fails the same
way from all ones:

::

  ERROR slice 0 cycle 2: dispatch beat reached the sub-core without a credit
  %Error: fakeregfile_128x64.sv:33: Assertion failed in ...u_store.g_bank[2].g_half[0]...:
    read and write of address 127 in one cycle

Both come from state before the synchronous reset has reached the registers
behind the pins, in the synthesized netlist as well as the routed one, so
they are not a fault of the layout. They stay open for the RTL and the
testbench. Not rerun: the whole sign-off on the final layout.
