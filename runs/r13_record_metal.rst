r13: release 1.2, metal ECO and record
======================================

``make metal-signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on a clone of ``a6acc68``, beside the lock folder.
The clone's build folder started from copies of the 1.0 and 1.1 databases and of the 1.2 layout that ``make``
had built in the working tree from the same sources, so make found every stage up to date by content and ran
sign-off of ``lpc-metal`` alone, in 50 minutes. An earlier attempt on ``3a063ee``, before the 1.2 bench patch
landed, was stopped: its bench expected ID 0x4C50_0220, so no workload run passed and ``power`` could not be judged.

The run ended SIGNOFF PASS with 30 checks passed, frozen, equiv, rtl, gatesim, rebuilt and goals among them, and
wrote the record of ``lpc-metal`` into ``runs/signoff.csv``. ``antenna`` is not applicable (the kit has no antenna
rules), nor are ``levels``, ``faults`` and ``record``, which a recording run does not compare.

The ECO stage's log (``build/lpc_metal/flow/metal_eco.log`` and ``metal_route.log``):

::

   metal: 85 spare clusters, 935 free spare cells
   metal: reset from u_regs._1673_
   metal: patch of 46 gates: NOR2 26 AO22 4 AOI21 4 INV 3 NAND2 6 OAI21 2 FLOP 1
   metal: patch wire length 4777.5 um after assignment, 3153.1 um after 4 passes of moves and swaps
   metal: 46 gates on spares of 12 clusters within 89.9 um
   metal: spare_5_1_flop_1 joins clknet_leaf_5__09625_
   metal: chain 15 takes spare_5_1_flop_1 between u_regs.counter_q[3][14]$_SDFF_PP0_ and u_regs.counter_q[3][13]$_SDFF_PP0_
   metal: 128 nets to route
   metal: 99389 nets held as special, 128 to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO DRT-9903] check_drc: 0 violations.

Sign-off's summary (``doc/reports/signoff_r13.txt`` has the full list):

::

   PASS  frozen       17 of 17 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS lpc-metal: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - 1.2 (r13)
   * - Setup WNS at SS (func)
     - +48.6 ps (estimate)
     - +48.6 ps (estimate)
   * - Hold WNS at FF
     - +7.4 ps (estimate)
     - +7.4 ps (estimate)
   * - Cells after synthesis (sign-off's count)
     - 68,412
     - 68,497
   * - Cell area, wire length
     - 14,559.5 um2; 1.297 m
     - 14,559.5 um2; 1.300 m
   * - Power at TT
     - 142.5 mW
     - 142.5 mW
   * - Cells added, removed, resized, moved; nets rerouted
     - 1,747, 0, 0, 0; 3,811
     - 0, 0, 0, 0; 128 (at most 132)
   * - Frozen
     - placement and clock tree against 1.0
     - base layers, V5 to M9 and Pad, clock tree but ``spare_5_1_flop_1``, against 1.1: no change

Not run here: the project's reports on the 1.2 database, which ``make metal-reports`` ran in the working tree on the
same layout (14 of 15 passed; the floorplan check failed on ``flow/metal_route.tcl``'s top layer of M5, mended in
``3a063ee`` with ``--patch-settings``), and the release bars, which run r14 applies.
