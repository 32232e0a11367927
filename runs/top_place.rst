Top placement at full size
==========================

The top was placed with its four slices from the slice engineer's placed views
(``hgs_slice.lef`` of 195.696 x 164.16 um, SS Liberty), at commit ``bcf2031`` from a
clean checkout, with ``make place-top``. Timing is the placed estimate at SS with ideal
clocks. Nothing was routed, so there is no DRC count, and hold before the clock tree
says nothing.

.. image:: top_place.png

The die is 403.38 x 650.16 um (aspect 1.61). The corner view below shows the northeast
of the spine: the slice stations of slice 1 along its pin edge at the top, the dispatch
and result port stations of slices 1 and 0 along the east pins at the right.

.. image:: top_place_corner.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS at SS
     - -166.7 ps / -1,878.5 ps
   * - the same without the paths of the core reset register
     - +41.2 ps / 0
   * - global-route overflow
     - 0 (usage 24 to 35% per layer)
   * - instances, of which taps
     - 111,816, 11,728
   * - top cell area (without the slices)
     - 16,440 um2
   * - scan flops, chains
     - 27,423 flops; chains 32 to 40 of 2,976 or 2,977 flops on core_clk, chain 41 of 632 on hclk

Every failing endpoint is a station control register whose synchronous reset comes
from ``core_rst_n_q``, the one core reset register of the top. Its tree reaches all
port stations, the farthest in the north strip about 1,000 um (Manhattan) from the
``core_rst_n`` pin. The worst path, from ``report_checks``::

    core_rst_n_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)            73.9
    load_slew19569/Y (BUFx12f_ASAP7_75t_SL)     26 loads   132.6
    ...  eleven more buffers along the spine and up over slice 0 ...
    u_wb0_port_station._1047_/Y (NOR2x2_ASAP7_75t_SL)     815.5
    u_wb0_port_station.control_out[1]$_DFF_P_/D           816.3   required 649.6   slack -166.7

The congestion estimate is a global route of the placed top (``global_route -verbose``)::

    Layer   Resource   Demand    Usage   Overflow
    M2      4926977    1197212   24.3%   0
    M3      6317111    1639854   26.0%   0
    M4      4766645    1673270   35.1%   0
    M5      4602618    1109270   24.1%   0
    M6      3493370    1208675   34.6%   0
    M7      5498461    1313757   23.9%   0

The register stands at the point on the way from the pin to the north strip's east end
where the two wires' budgets match, so neither side has a cycle to spare. A reset
register for each group of port stations, as the configuration stations already give
the slices, takes the miss away; that is an RTL change and is not made here.

How the figures came about
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS
     - TNS
     - Overflow
   * - stand-in abstract, chains ordered by x first (a sort bug)
     - -1,385 ps
     - -243,000 ps
     - 5,597
   * - slice views, repair on the legal placement
     - -325 ps
     - -14,632 ps
     - 2,042
   * - station inverters left free, reset register placed
     - -227 ps
     - -5,231 ps
     - 67
   * - repeaters joined to the region they stand in
     - -58 ps
     - -144 ps
     - 0
   * - recorded run, newer slice views and RTL
     - -166.7 ps
     - -1,878.5 ps
     - 0

The step that decided the placement was the last fix. The legalizer keeps every cell
without a group out of all regions, and the regions cover the strips and both station
bands, so it carried about 31,000 repair buffers up to 500 um out of them. Cells that
stand in a region now join its group before each legalization.

A second run at commit ``1feb9bf`` (row ``top_place_2``) took the RTL in which the port
stations are also reset from the ``core_rst_n`` pin itself. That pin has 709 - 320 - 21 ps
to reach every port station, up to about 1,000 um away, and the setup WNS fell to
-791.6 ps (TNS -92,858 ps). Without the reset paths it is -51.0 ps, on the control bits
and clock gate enables of slice 2's and 3's writeback, which now cross the spine and a
north slice in the stations' control registers.

Not checked here: the clock tree, hold, routing, and the sign-off timing with
extracted parasitics. The reset miss moves by about 100 ps between runs with the
slice views and the RTL, which both changed during this work.

Port stations with a reset flop of their own
--------------------------------------------

The RTL at ``b7d6933`` gives each port station a flop of its own on the core reset
(``g_reset_stage.rst_n_q``), fed from ``core_rst_n_q``, so the reset has a whole cycle from
the reset register to each station and another inside it. The station regions take the
new flops by name, and each stood beside its station's pins. The first placement of that
RTL (make place-top at ``b7d6933``) still missed by 173 ps, on the one net from
``core_rst_n_q`` to the 16 station flops. Repair had buffered it along its Steiner tree,
which reached the west edge by way of the east one::

    core_rst_n_q$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)                          110.3
    load_slew37728/Y (BUFx12f_ASAP7_75t_SL)  at (207, 238)                  182.5
    ... nine more buffers, to (368, 405) on the east edge, back west along y = 238 ...
    u_trv0_port_station.g_reset_stage.rst_n_q$_DFF_P_/D  at (23, 406)       821.8   required 648.6

The placement now puts one buffer per port station beside the reset register
before repair (``split_reset_fanout``), so every reset wire runs straight to its
station. In the same run the wires of the writeback stations of slices 2 and 3, across
the north slices, met by 93 ps and the clock gate enables by 169 ps, with ideal clocks.

The next commit (``87d4cda``) moved the two flops that keep the reset pin's last values
into the reset register's region, because the clock tree stage has no tap by the
southwest corner. Its worst path was again a reset wire, to the northeast writeback station over slice 1, whose repeaters repair left at
BUFx2 and BUFx3 after it judged a clock gate enable of slice 2's writeback out of reach
(its own estimate of that end was -80 ps, where the timer reads +103 ps)::

    core_rst_n_q$_DFF_P_/QN (SDFHx3_ASAP7_75t_SL)                           81.3
    reset_fanout12976/Y (BUFx2_ASAP7_75t_SL)                               246.5
    ... four BUFx3 and BUFx2 repeaters ...
    load_slew36925/Y (BUFx8_ASAP7_75t_SL)                                  557.0
    u_wb3_port_station.g_reset_stage.rst_n_q$_DFF_P_/D  slew 200            622.4   required 615.0

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS at SS
     - TNS
     - Worst path
   * - top_place_1
     - bcf2031
     - -166.7 ps
     - -1,878.5 ps
     - core reset register, one cycle to the port stations' control bits
   * - top_place_3, one net to the 16 station reset flops
     - b7d6933
     - -173.2 ps
     - -556.4 ps
     - the same net, buffered by way of the east edge
   * - top_place_3, a buffer per station
     - 8bef888
     - +51.8 ps
     - 0
     - core_rst_n pin to the reset register
   * - top_place_4, reset pin flops in the reset region
     - 87d4cda
     - -7.3 ps
     - -7.3 ps
     - reset register to the northeast writeback station
   * - top_place_5, slice views of slice_place_3
     - e71e1f5
     - +39.3 ps
     - 0
     - core_rst_n pin to the reset register

The slice flow then wrote new views (run slice_place_3), and the same scripts placed
the top again (top_place_5, the placement that the clock tree stage starts from). The
reset wires now meet, and the worst paths are the input of the reset register (+39.3 ps),
whose region was placed for the old single-cycle reset, and slice 3's writeback data over
slice 1 (+68.2 ps). Global-route overflow is 0 on every layer (usage 24 to 35%), with 4.5%
of the die above what detailed routing can fill, the most (133%) at the east end of slice
1's pin edge. There are 107,984 instances besides the slices, 16,748 um2 of cells.

The constraints were held to the limits by ``make early-top`` on the top_place_4 DEF. With
the slice's typical view missing (``build/slice/views/hgs_slice_tt.lib``), the sdc,
exceptions and constrained checks cannot run. With the typical corner pointed at the SS
view (``-D slice_typical=build/slice/views/hgs_slice_ss.lib``) everything passes but
``derate/func`` and ``derate/shift``: the slices then have a typical view only at SS, and
a view that is typical only needs 10% of derate. Both go once the slice writes its TT view.

The slice flow then wrote its views from the routed slice (204.768 x 170.64 um, with
a typical view and its clock tree's insertion), and the die grew to 421.524 x 663.12 um.
That placement (top_place_6, the one the clock tree is built on) meets by 25.8 ps at SS,
its worst path again the reset pin's input. ``make early-top`` on it passes every
item: sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 and the taps.

Not checked: the clock tree (every figure here has ideal clocks, so the clock gate
enables, which lose the gate's own insertion after the tree, are not yet judged), hold,
routing, and timing at FF or with extracted parasitics.
