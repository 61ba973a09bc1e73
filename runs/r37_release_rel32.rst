r37: make signoff on a clean checkout of 3d9fb08
================================================

``make signoff SIGNOFF_JOBS=8`` ran on a clean checkout of ``3d9fb08`` (release 3.2's design at ``2f5a765`` with
r36's record) in an empty build folder, with CI beside it for ten of its minutes. It built 1.0's layout for the
frozen check, 3.2's sources, flow (with the extraction of run r35), GDS and views, then ran the sign-off command
with the release bars on ``lpc-rel32`` and the project's reports on 3.2's database. It ended with status 0 in
2 h 7 min.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpc-rel32: 31 passed; not applicable: antenna, levels, faults
   == rel32-signoff-run passed in 4192 s
   15 passed, 0 failed
   == rel32-reports passed in 300 s
   == rel32-path-classes passed in 27 s
   3 passed, 0 failed

Every recorded figure equals r36's: setup +50.6 ps at SS, hold +8.2 ps at FF, 117.52 mW, cell area 14,828 um2. The
ECO log of the rebuilt layout has the same three rounds as r35's. The mutant draw left survivor 15 again.
