r18: release 2.0 with the three 1.x releases
============================================

``make signoff`` on a clean checkout of ``e4ea307`` with the default flags (``--release``), its build folder empty.
The target rebuilt release 1.0 to GDS and its views, ran 1.1's ECO and 1.2's metal ECO with their views, and built
the DDR5-4800 grade from synthesis to GDS and views. It then compared the rebuilt GDS of 1.0, 1.1 and 1.2 with the
committed digests, ran the four sign-off runs two at a time, and the project's reports on the databases of 1.1, 1.2
and 2.0. It took 173 minutes and ended with status 0:

::

   == gds-digests passed in 62 s
   == signoff-all passed in 8389 s
   == eco-reports passed in 119 s
   == metal-reports passed in 370 s
   == grade-reports passed in 132 s
   5 passed, 0 failed

   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lpc-4800: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-metal: 31 passed; not applicable: antenna, levels, faults

Every GDS digest matched on all 47 layers, every ``rebuilt`` check found the committed views equal to the built ones
(``views/2.0`` among them), and every run compared its figures with its record: ``lpc-4800``'s with r17's, which they
equal (setup +54.9 ps at SS, hold +6.5 ps at FF, 156.1 mW). Its electrical check, which failed in r17, passed: the
worst slew at SS is now 305.9 ps at a hold buffer, and the net behind test_mode is no longer listed. The project's
reports passed, 13 of 13 on 1.1's database, 17 of 17 on 1.2's and 13 of 13 on 2.0's. After the run, on its 2.0
database, ``make grade-reports GRADE_REPORT_STEPS=xcheck-netlist`` passed the four-state reset check on the final
netlist, and ``make grade-path-classes`` wrote the slack by path class (``doc/reports/path_classes_2.0.txt``); both
came later than ``e4ea307`` and are part of ``make signoff`` from ``606a022`` on.

.. list-table::
   :header-rows: 1

   * - Figure of 2.0
     - r18
   * - Setup at SS (func), between clk_mc flops, clk_mc to clk_cfg
     - +54.9 ps, +55.1 ps, +219.1 ps
   * - Hold at FF, at SS
     - +6.5 ps at an SRAM data input (estimate), +24.6 ps
   * - Insertion at SS (mean): clk_mc, clk_dfi, clk_cfg
     - 269.0, 265.0, 267.3 ps
   * - Skew at SS: clk_mc, clk_dfi, clk_cfg, across clk_mc and clk_dfi; across at FF
     - 33.8, 20.4, 20.0, 33.8 ps; 32.4 ps
   * - Clock slew at SS and FF, both modes
     - 68.0 and 52.4 ps over 22,053 pins
   * - SLVT share
     - 9.01%
   * - Static IR drop, power
     - 1.37% VDD, 1.75% VSS; 156.1 mW (estimates)

Memory was sampled every 30 s over the whole run. The machine's memory in use peaked at 44.9 GB of 47 GB, with 3.4 GB
available, at 10:48 as the first pair of sign-off runs ended and the second began. In r17, run alone, the sign-off
process held 12.9 GB and the machine had 19 GB in use, so two runs at a time is the most that this machine takes,
and the margin is thin.

The target was started twice before on this checkout's line and stopped by hand within its first 15 minutes, while
1.0's flow ran, because the same reports run on the working build had shown two faults that would have failed the
grade's steps: the clock slew recipe's shell syntax (``0324617``) and the view read-back, which took 909 ps as the
period (``e4ea307``). Neither fault touched a design, a layout or a sign-off run.

Afterwards the same checkout was brought to ``6df65bc`` and ran ``make signoff-2.0``, which found every database and
view up to date and signed off the grade alone: SIGNOFF PASS for ``lpc-4800`` (31 checks, figures equal to the first
run's), 14 of 14 reports on 2.0's database with the reset check of the final netlist, and the slack by path class, in
64 minutes. The machine's memory in use peaked at 25.1 GB, while CI ran beside it for its first 13 minutes.
