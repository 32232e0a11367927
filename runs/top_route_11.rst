Top, shift-mode hold at the core inputs and port skew
=====================================================

Runs ``top_route_11`` to ``top_route_14`` and ``top_final_5`` (``runs/runs.csv``), each the
whole top flow from placement to the final stage at 8 threads, on the routed slice of
``slice_signoff_4``. The layout of ``top_route_14`` and ``top_final_5`` is the one committed at
``3d5a860``; the three before it ran intermediate states of the same scripts, not committed.

What the sign-off runs of the old layout asked for
---------------------------------------------------

- slack (``top_signoff_5``): hold in the shift mode, whose core inputs have a least delay of
  0 ps, -26.5 ps at SS (3,224 endpoints), -24.9 ps at TT and -26.0 ps at FF (4,925), all from
  the core input ports into the port stations. Read from sign-off's own endpoint table, the
  misses were at trv?_rec (2,528 endpoints at SS, 3,721 at FF), res?_data, res?_thread,
  res?_valid, the four writeback and dispatch credit and link inputs, and at FF trv?_valid.
- clocks (``top_signoff_4``): port registers up to 62.1 ps from their mean at SS against
  35.45 ps, the traversal and result stations 22 and 15 ps early on average and the writeback
  stations 40 to 51 ps late.
- electrical (``top_signoff_4``): three input ports without their buffer.

Diagnosis
---------

**Why the inputs miss hold.** An input's least delay counts from the port registers' mean
clock arrival, taken at one register's clock pin. In the hold check that pin's arrival is
early-derated (0.95) and the station register's late-derated (1.05), with no common path
credited, so about 10% of a 580 ps insertion (about 58 ps at SS) stands against a data path of
a port buffer and a short wire (about 38 ps). The 30 ps input lead of the traversal and result
stations covered the functional mode's 30 ps least delay, not the shift mode's 0 ps.

**Why the writeback stations came late.** They were aimed 25 ps late, and came 14 ps later
still than the placement estimate of their branch, which crosses the north slices.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - ``top_route_11``
     - record and result port buffers (6,464) made HB4xp67 delay cells; hold repair with the core
       inputs at -10 ps; writeback stations aimed 10 ps early; input port buffers dont_touch
     - 34 router markers at the west traversal corner (x 20 to 60 um, y 420 to 460 um); final
       SS setup -15.5 ps, a delay cell driving 10.4 fF to its register (190 ps); hold +18.9 ps
       SS and +7.0 ps FF in both modes; hold buffers 7.58% (18,541 buffers and the delay
       cells' area over plain port buffers); the north-east writeback stations 38.5 ps after
       the port registers' mean at SS
   * - ``top_route_12``
     - delay cells only where the loads were within 10 um at the tree (2,354); input lead 35 ps;
       north-east writeback stations aimed 22 ps early; repair margin 5 ps
     - 0 router markers; final SS setup -56.9 ps (a delay cell at 11.4 fF, 204 ps); hold +20.3
       ps SS, +8.3 ps FF; hold buffers 7.21% (19,643 buffers); port registers within about
       30 ps of their mean at SS
   * - ``top_route_13``
     - plain port buffers, and a delay cell beside each of the 6,464 registers' data pin
     - stopped in routing on a misreading: the -94.6 ps at the tree came from the global-route
       estimate of the congested west corner (a delay cell 0.5 um from its register read
       7.3 fF), not from a displaced cell
   * - ``top_route_14``, ``top_final_5``
     - as ``top_route_13``, the delay cells also joined their registers' station regions
       (the tree stage read the same -94.6 ps)
     - 0 router markers, 0 antenna faults; global routes -140.1 ps before repair and -48.7 ps
       after; final SS setup -20.0 ps (TNS -161.6 ps) from trv2_valid[3] to its station's clock
       gate enable; hold +20.7 ps SS and +8.4 ps FF, the same in the shift mode; hold buffers
       7.05% of 17,912.3 um2 (16,224 cells, 6,464 of them the registers' delay cells);
       120,567 cells, SLVT 6.9%; port registers at SS from 559.0 to 613.1 ps about a mean of
       586.0 ps (-27.0 to +27.1 ps), at FF from 361.4 to 415.0 ps about 381.8 ps (-20.4 to
       +33.2 ps)

The routed top of ``top_route_14`` (``make picture-route-top``):

.. image:: top_route_14.png
   :width: 320
