r33: sign-off of release 3.2 with its record
============================================

``make rel32-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran the sign-off command on ``lpc-rel32`` at
``1510c85``, on the database of run r32's second layout, with the bench patch's twelve runs. It ended in SIGNOFF PASS
with 30 checks passed (antenna, levels and faults not applicable) and wrote 17 figures to ``runs/signoff.csv``, in 34
minutes. ``make rel32-reports rel32-path-classes`` then passed all 15 of the project's reports on the same database
with r33's parasitics, in 2.5 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 362 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  slack        36 of 36 items passed, 570 s
   PASS  power        3 of 3 items passed, 1208 s
   PASS  gatesim      24 of 24 items passed, 1399 s
   PASS  mutants      2 of 2 items passed, 1747 s
   PASS  clocks       16 of 16 items passed, 2040 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lpc-rel32: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.1 (r29)
     - 3.2 (r33)
   * - Setup at SS, func
     - +16.5 ps
     - +50.5 ps
   * - Hold at FF
     - +6.1 ps
     - +7.6 ps
   * - Power at TT under ``test=workload`` seed 1
     - 118.16 mW
     - 117.47 mW
   * - Static drop, VDD and VSS
     - 1.01%, 2.02%
     - 0.87%, 1.10%
   * - Clock skew (sign-off's figure)
     - 76.5 ps
     - 49.2 ps
   * - Register clock pin slew at TT
     - 44.1 ps
     - 52.3 ps
   * - Coverage, lines and branches
     - 785 of 785, 394 of 394
     - 790 of 790, 396 of 396
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Synthesized cells
     - 69,290
     - 68,796

Setup and skew recover what 3.1's timing ECO gave up, since 3.2's ECO added no stage behind the compressor input gate
or the staging bypass gate (run r32). The clock report puts the latest clk_mc sink at 308.4 ps, against 329.6 ps in
3.1, and the skew within clk_mc at 50.4 ps. The register clock pins' slew at TT rose to 52.3 ps, inside the 60 ps
limit. The worst clock-tree pin at SS, ``clkbuf_2_4__f_u_compressor__01076_/A``, read 73.9 ps against the
constraints' 74 ps on the flow's extraction, which counted no via resistance; on sign-off's parasitics, which count
it, the same pin reads 82.5 ps at SS, 77.9 ps at TT and 76.1 ps at FF in both modes, over the limit, though this run's
``electrical`` check passed (run r35).

The mutant draw is 3.1's, and mutant 15 (``stage_valid`` inverted in ``compress_load``) survives again. Mutant 19,
an inverted stage of the clk_mc synchronizer that feeds the divider's load, is caught by the ``div_sync`` run. Two
mutants outside the draw were run by hand on the bench: the clk_cfg ready hold one edge early, caught only by
``div_sync_cfg_reset`` (no ack at the second clk_cfg edge), and the load taken from bit 35 of the 37-bit register in
place of bit 36, one edge early, caught by the boundary check of ``div_sync_dfi_reset`` ("reg_cfg_phase first
toggled at 9523 ... expected 9527 after a stretched cycle").
