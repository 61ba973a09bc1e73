r36: sign-off of release 3.2's layout of run r35 with its record
=================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at ``2f5a765`` built release 1.0's final layout for the
frozen check, found 3.2's layout of run r35 up to date, and ran the sign-off command on ``lpc-rel32`` with the bench
patch's twelve runs. It ended in SIGNOFF PASS with 30 checks passed (antenna, levels and faults not applicable) and
wrote 17 figures to ``runs/signoff.csv``, in 72 minutes. The project's 15 reports and the slack by path class then
passed on the same database in 4.7 minutes (``doc/reports/signoff_r36.txt``, ``doc/reports/*_3.2.txt``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS lpc-rel32: 30 passed; not applicable: antenna, levels, faults, record

The flow's final SPEF of run r35 equals sign-off's ``parasitics/SS.spef`` of this run but for its date line.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (r33)
     - r35's layout (r36)
   * - Setup at SS, func
     - +50.5 ps
     - +50.6 ps
   * - Hold at FF
     - +7.6 ps
     - +8.2 ps
   * - Power at TT under ``test=workload`` seed 1
     - 117.47 mW
     - 117.52 mW
   * - Static drop, VDD and VSS
     - 0.87%, 1.10%
     - 0.87%, 1.10%
   * - Clock skew (sign-off's figure)
     - 49.2 ps
     - 49.6 ps
   * - Register clock pin slew at TT
     - 52.3 ps
     - 52.3 ps
   * - Worst clock-tree pin at SS on sign-off's parasitics (clock slew report)
     - 82.5 ps, over the 74 ps limit
     - 69.7 ps
   * - Cell area, wire length
     - 14,765.4 um2, 1,467,939 um
     - 14,827.8 um2, 1,468,991 um
   * - Coverage; mutants
     - 790 of 790, 396 of 396; 29 of 30, 20 of 20
     - the same, mutant 15 again the survivor

The items ``lpc-rel32:electrical:slew/func/SS``, ``/TT`` and ``/FF`` and ``slew/shift/SS``, ``/TT`` and ``/FF``,
where the first layout had
``clkbuf_2_4__f_u_compressor__01076_/A`` at 82.4, 77.8 and 76.1 ps against the constraints' 74 ps on clock paths,
are met: the clock slew report puts the worst clock-tree pin at 69.7 ps at SS and 61.7 ps at FF in both modes, on
sign-off's parasitics. The timer's slew, capacitance and fanout report with the constraints' limits, run by hand on
this run's parasitics at SS, TT and FF in both modes (``report_check_types -max_slew -max_capacitance -max_fanout
-violators`` on the final database), lists no miss; on the first layout's it listed that pin alone.
