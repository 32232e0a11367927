Slice, first routing
====================

The routing stage (``make route-slice``, ``flow/slice/route.tcl``) routes the
slice globally on M2 to M6, with the clock trunks on M5 and M6, repairs setup
and hold on the global routes with SS and FF loaded, fills every row with
decaps and fillers, routes in detail on 8 threads and extracts the routed
wires for the timing at both corners. It ran on the clock tree of the first
outline (203.04 x 168.48 um, Slice, first clock tree, gates sized, skew bound
30 ps).

Pin strips of the register files
--------------------------------

The first detailed route finished in one minute with 4,931 violations left
after four rounds, and the router gave up on them as fixed (its message in tools/README.rst):

::

  Metal Spacing M4            2,289
  Lef58SpacingEndOfLine M4      721
  Lef58EolKeepOut M4            612
  Corner Spacing M4             306
  Short M4                      290
  Lef58EolKeepOut M5            190
  Short M6                       67
  Cut Spacing V5                 62
  others                        394

Nearly all lay on the pin edges of three of the six macro columns (x = 36.3,
53.1 and 142.1 um), between a signal net and VDD or VSS (2,846), between
signal nets (682) or against a register file's obstruction. The register
file has its signal pins on M4 in the outer 24 nm of its edge, and its M4
supply rails end 48 nm inside it. At those columns the router reached many
pins from above, with a via from M5 inside the pin, and the M4 patch under
that via came within the end-of-line and corner rules of the rails; getting
there took M5 and M6 detours that crowded V5. At the other three columns it
entered the same pins along their M4 tracks from the channel and left nothing.

The stage now blocks M5 over each register file's pin strip, 0.1 um deep, for
the route, and takes the blockages off before the database is written (the
M5 supply straps that cross them would otherwise read as shorts). The next
route left no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global route: overflow, usage
     - 0, 31.3%
   * - setup WNS at SS on the global routes, before repair
     - -46.3 ps
   * - router violations, antenna violations
     - 0, 0 (ASAP7 has no antenna rules)
   * - setup WNS / TNS, extracted, SS
     - +25.2 ps / 0
   * - hold, extracted, worst corner (FF)
     - +5.0 ps
   * - cells without taps, cell area
     - 93,996, 15,106.1 um2
   * - utilization (cells, taps and macros over the core)
     - 64.3%
   * - hold buffers, share of cell area
     - 8,728, 4.58%
   * - flops at SS: mean, skew; register files: mean, lead
     - 269.3 ps, 31.1 ps; 244.3 ps, 25.0 ps
   * - flops at FF: mean, skew; register files: mean, lead
     - 166.5 ps, 24.1 ps; 150.3 ps, 16.2 ps

Outline
-------

The routed slice is 64.3% full against the 63% required. The floorplan had
sized the core from the synthesized area (13,223.6 um2 with every flop at its
scan twin's area) grown by 12%: placement's measured 7.9% and an allowance of
1% for the tree and 3% for hold buffers. Measured on this run, the cells and
taps grew by 15.2% (15,239.4 um2): the tree and the repairs behind it took
about 2% and hold buffers 5.2% of the synthesized area. With 1.152 the core
becomes (13,223.6 x 1.152 + 6,741.5) / 0.63 = 34,881 um2, at 1.2 times wider
than tall 204.768 um wide (474 steps of 0.432 um) and 170.64 um tall (79 rows
of 2.16 um, the nearest), 34,941.6 um2 in all. The next record routes that
outline.

Not run here: the GDS and sign-off, which followed on the new outline.
