r31: release 3.1's bench with test write_stall
==============================================

Mutant 15 of run r29's draw survived: ``stage_valid`` inverted in ``compress_load`` (``lpc.sv``), so that the write
buffer counts the compressor's idle ready cycles in place of its loads. Test ``write_stall``, run after
``test=ready``, was written for it: 24 rounds of write stalls with plain pairs streaming in at the full flit rate in
bursts with idle gaps, then a few accesses let through at a time while more pairs arrive, every access and a
read-back of all 1,203 pairs compared.

On the mutant, built by hand, the run passed. A monitor in a scratch copy of the mutant recorded the rows held in the
write buffer over the whole run: at most 62, at 12.113 us in ``write_stall``, so nothing was overwritten. Each time
room opens, the mutant counts an idle ready cycle before or with the next load, so its count follows the real loads,
and it can fall short only after a wrap from 3 to 0. With pairs at least four cycles apart, at most one pair is in
the compressor, and a load just after room reopens cannot come with the count short. That reasoning rests on one
trace; two pairs in the compressor under a staging backlog were not ruled out.

The sign-off command then ran lock, design, bench, coverage, mutants and gatesim on ``lpc-repair`` at ``4dfdc4c``
(``--only``, 4 jobs, 16 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 612 s
   PASS  bench        16 of 16 items passed, 708 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 973 s
   mutants: 96.667 % (at least 85), 29 of 30 caught; control 100 %, 20 of 20 caught
   note: survivor 15 (all): lpc.sv:218: u_staging.stage_valid inverted in 'stage_valid && stage_ready'

The draw is the same as r29's, and mutant 15 still survives. ``test=write_stall`` stays in the bench: it is the one
run that refills the write buffer under write stalls with pairs in the compressor, where an overflow of the buffer
would show. CI on a clean checkout of ``4dfdc4c`` passed in 10 min 8 s.
