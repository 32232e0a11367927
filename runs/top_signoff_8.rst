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

Its results are recorded below once it has ended.
