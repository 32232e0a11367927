Top, changes before routing that did not route, and repairs on the routed database
==================================================================================

Runs ``top_route_15`` to ``top_route_18`` (each the top flow from the floorplan, 8 threads, on
a new machine whose build folder was rebuilt from commit ``bf193cf``) and the final-stage runs
``top_final_6`` to ``top_final_9`` (``runs/runs.csv``). The rebuild itself (``rebuild_7``) gave
the layout of ``top_route_14`` and ``top_final_5`` again, with the same figures: -20.0 ps of setup
at SS (TNS -161.6 ps), hold +20.7 ps at SS, 0 router markers.

What top_signoff_7 asked for, read again on the rebuilt layout
--------------------------------------------------------------

Sign-off's timing (``--only slack`` on the rebuilt layout, ``base_slack_7``) gave the same
-15.4 ps of setup. Its endpoint table showed:

- the traversal valid inputs' pins lie up to 60 um from the clock gates that they enable; the
  port buffer (BUFx4) stood beside the gate, so the pin's own driver took the wire (11.8 fF,
  21 ps) and the buffer a slow slew (61 ps);
- hold at FF at the result and traversal slice stations' data pins was met by 24 to 27 ps at the
  least and by 95 ps at the median, behind 4,812 hold cells (2,732 and 2,080): the repairs pad
  ends that meet hold narrowly, and the clock tree stage's repair on global routes put 7,149
  hold cells for 1,042 ends that missed; on the same database the routing stage's repair took
  1,792 cells with that padding and 542 without it;
- the port registers that came more than 35.45 ps before the registers' mean were the result
  port stations' (538.0 to 556.9 ps against 576.8 ps) and one lane of the slice 1 traversal
  port station (540.3 ps);
- static drop: the layout tool's own analysis of the floorplan's grid (``ir_probe_2``, not a
  sign-off figure) read 14.1 mV on VDD and 16.1 mV on VSS where sign-off read 20.6 and
  24.4 mV, at the same places; with M9 straps of 2 um every 8 um per net it read 11.1 and
  9.1 mV, with M8 every 6 um as well 9.3 and 7.6 mV, and with M7 every 4 um too 8.9 and 6.9 mV.

Runs that did not route
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - changes before routing (none committed)
     - outcome
   * - ``top_route_15``
     - valid inputs' port buffers made BUFx6f at their pins; M8 every 6 um and M9 every 8 um
       at the floorplan; the slice abstract's outside M1 to M6 shapes grown by the kit's
       end-of-line spacing less its spacing, for the M5 spacing marker; the slice clock pins'
       trunk delay count rounded up; result stations' input lead 30 ps
     - placed setup +34.7 ps (+0.7 ps before); 25 overflows on global routes at the west
       traversal corner (44.5 um, 440 um); the detailed route stood at 4,185 markers after
       ten passes and was stopped
   * - ``top_route_16``
     - as 15, the abstract grown on M3 and M5 alone, no padding in the clock tree stage's
       hold repairs, slew repair on the routing stage's global routes
     - hold cells at the tree 4,312 (7,493 before); the routing stage's slew repair ran
       without the hook that turns off the cures against switching neighbours and put
       9,492 buffers; stopped at 19,880 markers
   * - ``top_route_17``
     - 16 with the hook
     - 1,964 buffers from the slew repair; stopped at 19,119 markers after five passes
   * - ``top_route_18``
     - 16 without the abstract's growth and without slew repair on global routes
     - the routing stage's repair, which pads, put 6,453 hold cells (2,267 before); the same
       west corner at 156%; stopped at 12,377 markers after five passes

Every change that moved the placement jammed the west traversal corner, where the layout of
``top_route_14`` routes clean after 15 passes. The repairs were therefore moved onto the routed
database of ``top_route_14``, where nothing moves.

Repairs on the routed database
------------------------------

``flow/top/eco_fix.tcl``, called by the final stage (``flow/top/eco.tcl``) on ``5_route.odb``:
cells change only to their twins of another threshold voltage, whose outlines and pins are the
same, or a hold cell to the buffer of its width; no cell moves and no signal wire changes.

- grid: M8 (2 um every 6 um per net) and M9 (2 um every 8 um per net, a strap of each rail
  under the centre of each of its bumps) drawn anew with the old grid's vias at every crossing,
  the supply pins on M8 at the die's edges moved to the new straps, and the bump feed points
  written for sign-off (``signoff/hgs_top.bumps.toml``, by ``make bumps-top``): each 16 um pad
  feeds the three straps of its rail that it covers, at five points each;
- clock: port station registers more than the limit less 3 ps before the registers' mean
  take the regular-Vt twins of their clock cells, one at a time from the register up;
- setup: cells on paths within 10 ps of missing setup take their SLVT twins, the clock gates
  whose enable is the end among them;
- slew: drivers of pins over the slew limit take their SLVT twins, and hold cells there the
  buffer of their width; a swap that leaves a hold end under 10 ps, with the shift mode's core
  inputs, is taken back.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - ``top_final_6``
     - setup -0.0 ps and hold +6.8 ps at the flow's own timing, slew and load misses 451 to 31;
       sign-off (``--only``): setup -5.3 ps at SS on 2 clock gate enables, hold -2.5 ps at FF
       in the shift mode on 16 traversal record registers, slew 48 pins at SS (273 before),
       port skew met, VDD drop 2.24% (2.95% before), VSS not judged: the M8 supply pins at the
       die's edges stayed where the old straps were, some on the other net's new straps. The
       setup margin and the hold guard's 10 ps had been read in seconds where the timing
       commands take ps, so only paths that missed were swapped and no swap was taken back
   * - ``top_final_7``
     - hold cells also taken out where hold allowed (300 cells, 128 nets routed again): the
       detailed route kept 7 markers; not used
   * - ``top_final_8``
     - clock cells slowed against the mean of all registers, up to the tap: the shared west
       subtree was slowed, and hold at FF in the shift mode at the traversal record registers
       went to -3.4 ps (sign-off ``--only``); supply pins moved, grid passes in sign-off
   * - ``top_final_9``
     - margins in ps (setup 30 ps: 4,702 cells took their SLVT twins, 13 taken back by the
       hold guard), clock cells only within each early register's own lane (220 slowed); the
       final stage's own setup +17.2 ps and hold +20.6 ps at SS; flat timing met in both modes
       at SS and FF (setup +15.3 ps, hold +4.2 ps at FF); slice clock pins 307.2 to 310.1 ps;
       port stations within 35.6 ps of the port registers' mean at SS; SLVT 11.0%; 0 router
       markers (the routing of ``top_route_14``). Sign-off: ``runs/top_signoff_8.rst`` (runs top_signoff_8 and top_signoff_9)
