r30: make signoff on a clean checkout of 54abf37
================================================

``make signoff`` ran on a clean checkout of ``54abf37`` (release 3.1's design at ``94e5bce`` with r29's record) in
an empty build folder, at ``SIGNOFF_JOBS=8``, beside CI and run r31. It built 1.0's layout for the frozen check,
3.1's sources, flow, GDS and views, then ran the sign-off command with the release bars on ``lpc-repair`` and the
project's reports on 3.1's database. It ended with status 0 in 65 min 14 s.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpc-repair: 31 passed; not applicable: antenna, levels, faults
   == repair-signoff-run passed in 2384 s
   15 passed, 0 failed
   == repair-reports passed in 128 s
   == repair-path-classes passed in 16 s
   3 passed, 0 failed

Every recorded figure equals r29's, so the rebuilt layout is r28's: setup +16.5 ps at SS, hold +6.1 ps at FF,
118.16 mW, skew 76.5 ps by sign-off and 77.5 ps in clk_mc by the clock report at SS. The mutant draw left survivor 15
again, 29 of 30 and 20 of 20. The checkout holds the bench before ``test=write_stall`` (run r31). The lines of each
check are in ``doc/reports/signoff_r30.txt``.
