r29: sign-off of release 3.1 with its record
============================================

``make repair-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran the sign-off command on ``lpc-repair`` at
``94e5bce``, on the database of run r28, with the bench patch's twelve runs. It ended in SIGNOFF PASS with 30 checks
passed (antenna, levels and faults not applicable) and wrote 17 figures to ``runs/signoff.csv``, in 43 minutes.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 236 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  slack        36 of 36 items passed, 949 s
   PASS  power        3 of 3 items passed, 1222 s
   PASS  gatesim      24 of 24 items passed, 1384 s
   PASS  mutants      2 of 2 items passed, 2104 s
   PASS  clocks       16 of 16 items passed, 2541 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lpc-repair: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (r25)
     - 3.1 (r29)
   * - Setup at SS, func
     - +51.2 ps
     - +16.5 ps
   * - Hold at FF
     - +1.5 ps
     - +6.1 ps
   * - Power at TT under ``test=workload`` seed 1
     - 117.65 mW
     - 118.16 mW
   * - Static drop, VDD and VSS
     - 1.07%, 1.69%
     - 1.01%, 2.02%
   * - Clock skew (sign-off's figure)
     - 56.6 ps
     - 76.5 ps
   * - Wire
     - 1,461,387 um
     - 1,444,427 um
   * - Coverage, lines and branches
     - 779 of 779, 394 of 394
     - 785 of 785, 394 of 394
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst hold moved from the reassembly SRAM's data input to +6.1 ps, and setup at SS fell by 34.7 ps, since the
timing ECO's second and third rounds put a stage behind the compressor input gate and the staging bypass gate (run
r28). The same two branches now arrive latest and set clk_mc's skew.

One mutant survived: number 15, ``stage_valid`` inverted in ``compress_load = stage_valid && stage_ready``
(``lpc.sv``), which makes the write buffer count the compressor's idle ready cycles in place of its loads. No port
shows how full the write buffer is (review case F3), and no run stalled the scheduler long enough, with pairs in the
compressor, for the miscount to overwrite a row that the scheduler had not taken. It stands as a survivor that needs
a better test (Verification, Release 3.1 bench).
