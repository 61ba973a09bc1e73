r34: make signoff on a clean checkout of e5c3853
================================================

``make signoff`` ran on a clean checkout of ``e5c3853`` (release 3.2's design at ``1510c85`` with r33's record) in
an empty build folder, at ``SIGNOFF_JOBS=8``, with CI beside it for six of its minutes. It built 1.0's layout for
the frozen check, 3.2's sources, flow, GDS and views, then ran the sign-off command with the release bars on
``lpc-rel32`` and the project's reports on 3.2's database. It ended with status 0 in 50 min 50 s.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpc-rel32: 31 passed; not applicable: antenna, levels, faults
   == rel32-signoff-run passed in 1819 s
   15 passed, 0 failed
   == rel32-reports passed in 119 s
   == rel32-path-classes passed in 11 s
   3 passed, 0 failed

Every recorded figure equals r33's, so the rebuilt layout is r32's second run: setup +50.5 ps at SS, hold +7.6 ps at
FF, 117.47 mW, skew 49.2 ps by sign-off. The mutant draw left survivor 15 again, 29 of 30 and 20 of 20. The lines of
each check are in ``doc/reports/signoff_r34.txt``.

CI, ``.ci/run`` on a clean checkout of ``af5fef3`` with an empty HOME, passed in 6 min 11 s beside this run: the
lock, design, bench, coverage and mutant checks of ``lpc-rel32`` in 360 s, beside 3.2's flow through placement, the
placement log check, equivalence of the placed netlist, the early sign-off run and the floorplan check with its two
demonstrations.
