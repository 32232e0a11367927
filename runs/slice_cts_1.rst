Slice, first clock tree
=======================

The clock tree stage (``make cts-slice``, ``flow/slice/cts.tcl``) builds one
LVT tree for ``core_clk`` from the slice's clock pin, priced on M5 (19 ohm/um)
and not at the platform's average clock wire (51 ohm/um). Once the tree
stands, the constraints are read again with ``clock_tree_built`` set, so that
the port budgets count from the registers' mean arrival, and setup and hold
are repaired with the SS and FF Liberty loaded together. Hold keeps 5 ps in
hand. These runs were made on the placed slice of the first outline
(203.04 x 168.48 um) and the second (204.768 x 170.64 um), from the RTL of
commit ``541220d``. Times are clock arrivals at SS unless marked, midway
between early and late with the 5% derates.

The register files
------------------

The plan clocks the register files 30 ps ahead of the flops. We first took
their clock pins off the clock net before the tree and hung them on it after,
each through a buffer of its own (BUFx4f, then BUFx12f, since the 50 fF of the
two clock pins made a BUFx4f take 80 ps), fed from the ungated tree net that
came nearest the aim. That did not hold:

.. list-table::
   :header-rows: 1

   * - Register files
     - Lead over the flops
     - Register file arrivals
     - Latest flop
     - Port registers from their mean
   * - hung on the built tree, BUFx4f
     - 4.2 ps
     - 261 to 407 ps
     - 328 ps
     - 7.5 ps
   * - hung on the built tree, BUFx12f, nets picked by their nearest pin
     - 8.5 ps
     - 276 to 320 ps
     - 345 ps
     - 31.0 ps
   * - on the tree, -30 ps of latency built as skew
     - 22.3 ps
     - 299 to 309 ps
     - 335 ps
     - 4.8 ps

Early nets lie mostly on the trunks, where the new wire to a register file
slowed hundreds of flops behind it, and the wire into each buffer cost about
0.4 ps/um on the estimate. The tree builder, asked for the lead by a latency
of -30 ps on the register files' clock pins and its latency-as-skew option
(``tools/hooks/clock_tree.tcl``), put them 22 ps ahead at SS and 10 to 14 ps
ahead at FF, with the flops' own skew at 13 ps. The flow now does that.

Clock gates and the skew bound
------------------------------

With the lead built, insertion at SS was 327 ps against the plan's 280. The 83
clock gates of the RTL are RVT ICGx1, which layout could not size (the
constraints' barred cells included ``ICG*``), and the tree holds every flop
to the slowest gated branch. Freed for sizing (``LAYOUT_DONT_USE``), they
became mostly SLVT ICGx8DC, and the same run gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Gates RVT ICGx1
     - Gates sized
   * - flops at SS, mean (skew)
     - 327.4 ps (13.4 ps)
     - 275.0 ps (16.3 ps)
   * - register files at SS, mean
     - 305.2 ps
     - 252.7 ps
   * - flops and register files at FF, mean
     - 197.6, 187.8 ps
     - 169.8, 155.4 ps
   * - setup WNS before repair, after it
     - -23.2, +4.6 ps
     - -0.6, +5.5 ps
   * - hold buffers, share of cell area
     - 10,842, 5.5%
     - 6,748, 3.5%

On the second outline the tree builder's skew bound decided the tree's size.
At ``-max_skew 30`` it padded the tree to 2,793 buffers (673 um2, 5.1% of the
synthesized area), for 14 ps of skew at the flops and 298 ps of insertion. At
45 it built 1,258 buffers (255 um2), 21 ps of skew and 276 ps of insertion,
which leaves the slice's 60 ps enough room for routing. The hook now sets 45.

Hold
----

Before hold repair, on the first outline with sized gates, 2,841 endpoints
were under the 5 ps margin: 1,509 scan inputs (400 failing, by up to 18.4 ps,
where a chain hops between leaves of the tree), 1,281 port registers behind
the inputs (1,127 failing, by up to 24.2 ps, since inputs arrive 15 ps after the
registers' mean and the 5% derate on a 275 ps tree takes 27 ps on top), and
46 register file inputs. Without the lead the register files had 449 such
inputs, down to -56.8 ps.

Not run here: routing, extraction and sign-off. Those follow in Slice, first
routing.
