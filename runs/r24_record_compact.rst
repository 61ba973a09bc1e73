r24: first sign-off of lpc-compact
==================================

The sign-off of ``lpc-compact`` with ``--record`` on the database of run r23's third ECO round, at ``0c2f5c0``
(``make compact-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``), 33 minutes at 8 jobs. It passed 29 checks and
failed ``clocks``:

::

   FAIL  clocks       14 of 16 items passed, 1998 s
           fail slew/func/TT: 61.349 ps (at most 60), u_reassembly.out_high[114]$_DFF_P_/CLK; 3 of 19726 pins over
           fail slew/shift/TT: 61.349 ps (at most 60), u_reassembly.out_high[114]$_DFF_P_/CLK; 3 of 19726 pins over
   SIGNOFF FAIL lpc-compact (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

Sign-off holds register clock pins to 60 ps at TT. The flow holds the clock path to 74 ps at SS, 60 ps scaled by the
kit's smallest slow-to-typical ratio of a cell's own edge (Clock tree, Clock slew). The three registers hang on one
reassembly leaf whose 32 loads spread along the west column of the pair, so its wire sets the slew, and there TT
reads 0.90 of SS: 68.5 ps at SS, under the flow's limit, read 61.4 ps at TT. The ECO of round 3 had already sized
that leaf's buffer from BUFx12f to BUFx16f for a buffer load at 74.1 ps.

The ECO now holds register clock pins to 64 ps at SS, which is 57.6 ps at TT by that ratio. A leaf buffer is sized
up first, and one of the largest size that still misses is split: a copy on the same input net takes the half of
its registers whose centre lies further from it, at their centre, so the branch gains no stage. On r23's routed
database that split the reassembly leaf (16 of 32 loads) and sized one compressor leaf from BUFx4f to BUFx6f.
Setup at SS stayed at +37.9 ps and hold at FF at +5.8 ps, and the worst register clock pin read 54.8 ps at TT on the
flow's extraction (``50e1e76``).

The run's other figures, which its record would have held: setup +51.0 ps at SS, hold +1.5 ps at FF (where, was not read before
the next run replaced the outputs), 117.65 mW at TT under the workload, 14,608 um2 of cells, 1,461,400 um of wire, die area 72,900 um2.
Frozen (ports and pin order against 1.0), rebuilt, goals, routing, drc, lvs, ir and power passed.
