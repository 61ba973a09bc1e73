r21: release 2.1 with releases 1.0 to 2.0
=========================================

``make signoff`` on a clean checkout of ``fe6ec45`` with the default flags (``--release``), its build folder empty.
The target rebuilt release 1.0 to GDS and its views, ran 1.1's ECO and 1.2's metal ECO with their views, built the
DDR5-4800 grade of 2.0 and release 2.1 from synthesis to GDS and views, compared the rebuilt GDS of 1.0, 1.1, 1.2 and
2.0 with the committed digests, ran the five sign-off runs two at a time, and then the project's reports on the
databases of 1.1, 1.2, 2.0 and 2.1. It took 208 minutes and ended with status 0:

::

   == gds-digests passed in 73 s
   == signoff-all passed in 10153 s
   == eco-reports passed in 79 s
   == metal-reports passed in 258 s
   == grade-reports passed in 112 s
   == grade-path-classes passed in 11 s
   == lp-reports passed in 112 s
   == lp-path-classes passed in 13 s
   8 passed, 0 failed

   SIGNOFF PASS lpc-4800-lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-4800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lpc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-metal: 31 passed; not applicable: antenna, levels, faults

Every GDS digest matched on all 47 layers, 2.0's among them, so the clock-tree script's rules for macro gates left
1.0's layout, and with it 1.1's and 1.2's, as they were, and 2.0's too. Every run compared its figures with its
record. ``lpc-4800-lp``'s equal r20's: 116.22 mW at TT (goal at most 130), setup +40.0 ps at SS, hold +6.4 ps at FF,
68,243 cells from synthesis. Its frozen check found no change of ports, pins, pin order or outline against 1.0's final
layout, and ``rebuilt`` found ``views/2.1`` equal to the built views. ``lpc-4800``'s equal r18's (156.05 mW, setup
+54.9 ps, hold +6.5 ps).

The project's reports passed, 13 of 13 on 1.1's database, 17 of 17 on 1.2's, 15 of 15 on 2.0's and 15 of 15 on
2.1's (the clock reports at SS and FF in both modes, clock slew with the 18 macro clock pins listed, path groups, SLVT
share, reset check, scan shift, floorplan, view read-back, drop estimate, reset check of the final netlist and the
power breakdown), and the slack by path class of 2.0 and 2.1. The breakdowns equal sign-off's power to 0.01 mW: 156.05
mW for 2.0 and 116.22 mW for 2.1. On 2.1's database the macro clock pins reach at most 31.7 ps of slew at SS, and the
macro gate enables keep +52.8 ps of setup at SS and +68.8 ps of hold at FF.

Memory in use, sampled every 20 s, peaked at 44.4 GB of 47 GB (3.9 GB available) two minutes into the first pair of
sign-off runs, against 44.9 GB in r18. The third slot held 1.2's run alone, at 4 jobs, which is most of the 35 minutes
that r21 took over r18.

The runs of 2.1 and 2.0 came first, then those of 1.0 and 1.1, then 1.2's alone. ``doc/reports/signoff_r21.txt`` has
the verdicts and the figures of ``lpc-4800-lp``.
