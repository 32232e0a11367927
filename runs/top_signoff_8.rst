Top sign-off, runs top_signoff_8 and top_signoff_9
==================================================

Both on the layout of ``top_final_9`` (``runs/top_route_15.rst``): the routing of
``top_route_14`` with the final stage's repairs, the routed slice of ``slice_signoff_5``, and
the configuration and pending rows of commit ``7db309e``.

top_signoff_8
-------------

``signoff run signoff/hgs_top.toml -j 8 --record``, started at commit ``7db309e``. Nine checks
passed (lock, size, design, structure, bench, equiv, crossings, coverage, placement; antenna
not applicable), then the machine's out-of-memory killer ended the run's main process about
five minutes in. Beside it ran the clean-clone CI run ``ci_clean_7`` and, left over from an
earlier ``--only slack,electrical,clocks`` run on a previous state of the layout, two timing
processes of that run that had not ended. The run gave no verdict and wrote no figures. Lesson: one sign-off process at a time,
and no CI run beside a whole top run on this machine's 47 GB.

top_signoff_9
-------------

``signoff run ... --only`` with every check but the three constraint audits (sdc, constrained,
exceptions) and the planted faults, which take about 2.7 hours together, with ``--record``.
The constraints and their exceptions are those that passed the audits in ``top_signoff_7``;
the netlist has changed since only by cells swapped for twins of the same function and by the
grid's M8 and M9, so the audits were not run again in this session and are not claimed for
this layout.

Results at landing, after 115 minutes (the last checks wait on constraint audits that the
clocks, routing, levels, goals and record checks ask for, and had not ended; the run was then
stopped, as its audits would have outlasted the session):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - diagnosis and next fix
   * - lock, size, design, structure, crossings, equiv, placement, bench, rtl, coverage,
       gatesim, power, grid, macros, parasitics, corners, lvs, mutants
     - pass (antenna, frozen and rebuilt not applicable)
     - the grid's new M8 and M9, their vias and the moved supply pins pass grid and lvs
   * - slack
     - 35 of 36 items: setup met at every corner in both modes (+18.6 ps at SS, -15.4 ps in
       ``top_signoff_7``); hold at FF in the shift mode -3.7 ps on 16 endpoints, 15 in lane 3
       of the slice 3 traversal port station and u_wb3_port_station.control_out[3]
       (-2.5 ps). Not listed in the pending rows when the run judged it: it fails
     - the final stage made the two delay cells ahead of that lane's clock gate
       regular-Vt for port skew, though sign-off's port skew had named only the result
       stations and lane 6 of the slice 1 traversal station. Next: slow only those, and
       guard each clock swap by the hold at the lane's inputs
   * - electrical
     - 7 of 13 items: slew over 320 ps on 48 pins at SS (22 at TT, 16 at FF), worst
       load_slew38599/A 502 ps; 273 at SS in ``top_signoff_7``
     - the rest need stronger cells of another outline, which move cells and wires
   * - ir
     - 0 of 2 items: 2.23% on VDD (15.6 mV at u_slice0) and 2.70% on VSS (18.9 mV at
       u_slice2) against 2.0%; 2.95% and 3.49% in ``top_signoff_7``
     - M8 and M9 are at their densest; next, denser M7 over the slices, which needs the
       placement and routing again
   * - drc
     - 3 of 4 items: the two M5.S.2 markers at (354.73 um, 482.16 um) alone, as in
       ``top_signoff_7``; the redrawn grid adds none
     - a reroute of net22141 under an M5 blockage
   * - clocks, routing, levels, goals, record
     - not ended at landing
     - the port skew passed in the partial run on ``top_final_6``
