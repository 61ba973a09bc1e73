Releases
========

Release 3.2
-----------

Release 3.2 of ``lpc`` replaces release 3.1 on the cost-reduced die. It is 3.1 with one RTL fault repaired and laid
out again from RTL to GDS by 3.1's rules, settings and timing ECO in the same 270 um L, with the same ports, pins and
LEF. The function, registers (ID 0x4C50_0320), clocks and port budgets are 3.1's, apart from the repair:

- A ``div_sync`` pulse in the first clk_cfg edges of ``rst_cfg_n`` no longer loads the /4 divider directly. In 3.1 the
  load took ``rst_cfg_n`` through a clk_mc synchronizer, which sees it low three clk_mc edges after it falls, while the
  clk_cfg domain is cleared only at E5 and its register port serves requests up to E4. With ``rst_dfi_n`` asserted, a
  pulse in that time shortened a running clk_cfg cycle to two or three clk_mc periods (review case F4). The load now
  waits until ``rst_cfg_n`` has been low at 38 clk_mc edges in a row, by which time E5 has passed even with clk_cfg
  cycles stretched to eight periods. The power-on pulse must therefore come 40 or more clk_mc cycles after the resets
  are asserted, where 3.1 needed 12.

Its RTL is 3.1's with ``grade/3.2/lpc_divider_held.patch``, and its bench is 3.1's with ``grade/3.2/lpc_tb.patch``,
which adds ``test=div_sync_cfg_reset``, checks the load's boundary and every register ack's timing, and moves the
bench's power-on pulse to edge 40 (Verification, Release 3.2 bench). The new test fails on 3.1's RTL in 25 of its 53
cases. Run r35 laid 3.2 out with every extraction of its routed wires counting the kit's via resistance, as
sign-off's does, and run r36 signed off ``lpc-rel32`` with ``--record`` at ``2f5a765`` (SIGNOFF PASS, 30 checks),
with the worst clock-tree pin at 69.7 ps at SS against the constraints' 74 ps. Run r37, ``make signoff`` on a clean
checkout of ``3d9fb08`` under the release bars, ended in one pass with SIGNOFF PASS (31 checks, figures equal to
r36's record) and 15 of 15 project reports. Release 3.2 is ``3d9fb08``. Mutant 15
of the draw survives, as in 3.1 (README, Open).

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - Sources
     - ``grade/3.2/design.json``
     - 3.1's patches and 3.2's applied by ``make rel32-src`` to a copy in ``build/lpc_rel32/src``
   * - Flow
     - ``tools/grade.mk`` with 3.2's folders (``make rel32-*``); 3.2's timing ECO (``grade/3.2/flow/eco.tcl``) and
       extraction (``grade/3.2/flow/extraction.tcl``) ahead of 3.1's and 3.0's settings
     - Every extraction of the routed wires runs in OpenROAD with the kit's via resistance. The ECO's first round
       sized five clock buffers, split one and moved one towards its driver, and its next two changed no clock net
       (run r35)
   * - Sign-off configuration
     - ``signoff/lpc_rel32.toml``, with the locked ``signoff/lpc_compact.limits.toml`` of 3.0
     - A frozen table of ports and pin order against 1.0's final layout, its own record
   * - Released views
     - ``views/3.2/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make rel32-release``. The LEF equals ``views/3.1/lpc.lef`` and ``views/3.0/lpc.lef`` byte for byte

``make signoff`` and ``make ci`` build and check 3.2 alone. Release 3.1's targets (``make signoff-3.1``, ``make
ci-3.1`` and the ``repair-`` targets) stay in the tree, outside both. They last ran as ``make signoff`` at ``54abf37``
(run r30) and as ``make ci`` at ``4dfdc4c``. 3.2's timing ECO is 3.1's with OpenROAD's extraction and a rule that
moves a far tree buffer towards its driver. The scripts of 1.0 to 3.0
that 3.1's layout did not need stay outside both as well, as the 3.1 section below says.

Release 3.1
-----------

Release 3.1 of ``lpc`` replaces release 3.0 on the cost-reduced die. It is 3.0 with two RTL faults repaired and laid
out again from RTL to GDS by 3.0's rules in the same 270 um L, with the same ports, pins and LEF. The function,
registers (ID 0x4C50_0320), clocks and port budgets are 3.0's, apart from the two repairs:

- The return queue now fills to its 64 pairs. In 1.0 to 3.0 a flat reserve of 12 rows for pairs between the
  completion read and the queue stopped it at about 54, so under a mesh credit stall completed reads waited in their
  entries ten pairs early (review case F1). The compressed write buffer kept the same kind of reserve, 16 rows, and
  now fills to 64 accesses of plain pairs (F3).
- A ``div_sync`` pulse while ``rst_dfi_n`` alone is asserted no longer loads the /4 divider directly. In 1.0 to 3.0 it
  did, and a pulse whose sampling edge fell on or just after a clk_cfg edge gave a clk_cfg cycle of two or three
  clk_mc periods while the register port ran, shorter than its 2.0 ns input delay allows (F2). The direct load now
  needs ``rst_cfg_n`` asserted too, as at power-on.

Its RTL is 3.0's with ``grade/3.1/lpc_room.patch`` and ``grade/3.1/lpc_divider_load.patch``, and its bench is 3.0's
with ``grade/3.1/lpc_tb.patch``, which adds a test for each fault, narrows the bench's exemption of short clk_cfg
cycles to the power-on case and corrects the bench's upper bound of FORWARDED_READS (Verification, Release 3.1 bench).
Run r28 laid it out, and run r29 signed off ``lpc-repair`` with ``--record`` at ``94e5bce`` (SIGNOFF PASS, 30
checks). Run r30, ``make signoff`` on a clean checkout of ``54abf37`` under the release bars, ended in one pass (65
minutes) with SIGNOFF PASS (31 checks, figures equal to r29's record) and 15 of 15 project reports. Run r31 added
``test=write_stall`` to the bench at ``4dfdc4c``, which passed the sign-off command's bench, coverage, mutant and
gate-level checks. Release 3.1 is ``4dfdc4c``. Mutant 15 of the draw, in the write buffer's load count, survives
every run (README, Open). It carries the fault that release 3.2 repairs (review case F4): with ``rst_dfi_n``
asserted, a ``div_sync`` pulse from the third clk_mc edge of ``rst_cfg_n`` to E5 loads the /4 divider directly while
the clk_cfg domain still runs, so a clk_cfg cycle can be two or three clk_mc periods while the register port serves,
and the power-on rule of 3.1 asks for its pulse 12 or more clk_mc cycles after the resets are asserted.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - Sources
     - ``grade/3.1/design.json``
     - 2.1's patches and 3.1's applied by ``make repair-src`` to a copy in ``build/lpc_repair/src``
   * - Flow
     - ``tools/grade.mk`` with 3.1's folders (``make repair-*``); ``grade/3.1/flow/eco.tcl`` ahead of 3.0's settings
     - 3.1's timing ECO repairs clock slew in up to three rounds on routed wires (run r28)
   * - Sign-off configuration
     - ``signoff/lpc_repair.toml``, with the locked ``signoff/lpc_compact.limits.toml`` of 3.0
     - A frozen table of ports and pin order against 1.0's final layout, its own record
   * - Released views
     - ``views/3.1/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make repair-release``. The LEF equals ``views/3.0/lpc.lef`` byte for byte

``make signoff`` and ``make ci`` build and check 3.1 alone. The targets of releases 1.0 to 3.0 (``make
signoff-releases``, ``make signoff-1.0`` to ``make signoff-3.0``, ``make ci-releases-all``) stay in the tree, outside
both, and last ran at ``b2227b7`` (run r26 and its CI). This covers the scripts of the ECOs of 1.1 and 1.2
(``flow/eco_counters.tcl``, ``flow/metal_eco.tcl``, ``flow/metal_route.tcl``, ``flow/metal_finish.tcl``), the GDS
digests of 1.0 to 2.1, 3.0's floorplan trials and 3.0's own timing ECO, none of which 3.1's layout needs.

Release 3.0
-----------

Release 3.0 of ``lpc`` is commit ``b2227b7``. It is release 2.1 built again into a 270 x 270 um L whose north-east
135 x 135 um quarter is the notch, for the cost-reduced die (Release 3.0: compact derivative of release 2.1): the same
RTL, bench, function, registers (ID 0x4C50_0320), clocks, port budgets, ports and pin order, in 19% less die area.
There is no RTL patch and no bench patch. The release 3.0 note (``doc/compact_3.0.rst``) derives the outline's
starting utilization, compares the two arrangements of the write buffer and gives 3.0's figures against 2.1's.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Run r22 judged the two arrangements of the write buffer at global route and chose B. Run r23 routed it and gave the
timing ECO a clock slew step. Run r24, the first sign-off of ``lpc-compact`` with ``--record``, failed ``clocks`` on
three register clock pins at 61.3 ps at TT, which the ECO now repairs by splitting the leaf. Run r25 signed off
``lpc-compact`` with ``--record`` at ``50e1e76`` (SIGNOFF PASS, 30 checks), and every project report passed on its
database. ``b2227b7`` holds that design with r25's record. Run r26, ``make signoff`` on a clean checkout of
``b2227b7`` under the release bars, ended in one pass (206 minutes) with the GDS of 1.0, 1.1, 1.2, 2.0 and 2.1 equal
to their committed digests and SIGNOFF PASS for ``lpc``, ``lpc-eco``, ``lpc-metal``, ``lpc-4800``, ``lpc-4800-lp``
and ``lpc-compact``, the last with 31 checks, its figures equal to r25's record. Every project report passed on
3.0's database (15 of 15), and the figures are in the README, the release 3.0 note and
``doc/reports/signoff_r26.txt``. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - Sources
     - ``grade/compact/design.json``
     - 2.1's patches applied by ``make compact-src`` to a copy in ``build/lpc_compact/src``, shown equal to 2.1's
       copy in CI
   * - Flow
     - ``tools/grade.mk`` with 3.0's folders (``make compact-*``); ``grade/compact/flow`` (floorplan, macros, pins,
       power grid, timing ECO) ahead of 2.1's and the grade's stage scripts
     - No stage of 1.x, 2.0 or 2.1 reads a file of 3.0
   * - Floorplan trials
     - ``make compact-trial-A``, ``make compact-trial-B``; ``scripts/route_trial.tcl``, ``scripts/route_trial.py``
     - Run r22, with the congestion maps in ``doc/reports``
   * - Sign-off configuration
     - ``signoff/lpc_compact.toml``, with the locked ``signoff/lpc_compact.limits.toml``
     - A frozen table of ports and pin order against 1.0's final layout, its own record
   * - Released views
     - ``views/3.0/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make compact-release``; ``lpc-compact``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Floorplan check
     - ``scripts/check_floorplan.py`` with ``--utilization 65.7 --notch-quarter``
     - Seen to fail in CI on a notch 5 um off the quarter and on a floorplan without a fifth of its cells
   * - Digest of 2.1's released GDS
     - ``views/2.1/lpc_gds.digest``
     - Written from r21's GDS; ``make gds-digests`` compares it with the rebuilt GDS

Release 2.1
-----------

Release 2.1 of ``lpc`` is commit ``fe6ec45``. It is the DDR5-4800 grade of 2.0 at lower power: the same function,
registers (ID 0x4C50_0320), clocks, port budgets, outline, pins and pin order, with a clock gate in front of every
SRAM clock pin and every register-file port clock (Release 2.1: power recovery on the DDR5-4800 grade). Its RTL is
2.0's with ``grade/4800_lp/lpc_macro_gates.patch``, frozen at ``642611e`` (run r19), and its bench is 2.0's, locked,
with no patch.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Run r19 built it from RTL to GDS and gave 116.22 mW by sign-off's power check, against 156.05 mW for 2.0. Run r20,
the first whole sign-off of ``lpc-4800-lp`` with ``--record``, passed its 30 checks and wrote the record. Run r21,
``make signoff`` on a clean checkout of ``fe6ec45`` under the release bars, ended in one pass (208 minutes) with the
GDS of 1.0, 1.1, 1.2 and 2.0 equal to their committed digests and SIGNOFF PASS for ``lpc``, ``lpc-eco``,
``lpc-metal``, ``lpc-4800`` and ``lpc-4800-lp``, the last with 31 checks, its figures equal to r20's record. Every
project report passed on 2.1's database (15 of 15), and the figures are in the README and
``doc/reports/signoff_r21.txt``. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL change
     - ``grade/4800_lp/lpc_macro_gates.patch``, ``grade/4800_lp/design.json``
     - Applied after the grade's patches by ``make lp-src`` to a copy in ``build/lpc_4800_lp/src``
   * - Constraints
     - ``constraints/lpc_4800_func.sdc``; ``constraints/lpc_shift.sdc``
     - The grade's, unchanged
   * - Flow
     - ``tools/grade.mk`` with 2.1's folders (``make lp-*``); the grade's stage scripts; ``flow/cts.tcl``
     - The clock-tree script's rules for macro gates find nothing in 1.x or 2.0
   * - Sign-off configuration
     - ``signoff/lpc_4800_lp.toml``, with the locked ``signoff/lpc_4800_lp.limits.toml``
     - A frozen table against 1.0's final layout (ports, pins, pin order, outline), its own record
   * - Released views
     - ``views/2.1/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make lp-release``; ``lpc-4800-lp``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Reports
     - ``doc/reports/power_breakdown_2.0.txt``, ``power_breakdown_2.1.txt``, ``path_classes_2.1.txt``,
       ``clock_2.1.txt``, ``clock_slew_2.1.txt``
     - Excerpts of r18, r19, r20 and r21
   * - Digest of 2.0's released GDS
     - ``views/2.0/lpc_gds.digest``
     - Written from r18's GDS; ``make gds-digests`` compares it with the rebuilt GDS

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

The figures come from run r20 (``runs/r20_record_lp.rst``), the sign-off of ``lpc-4800-lp`` on the database of run
r19, from the project's reports on that database (``runs/r19_trial_lp.rst``, ``doc/reports/*_2.1.txt``), and from
run r21 (``runs/r21_release_lp.rst``), ``make signoff`` on a clean checkout of ``fe6ec45``, whose sign-off figures
equal r20's. Timing
is sign-off's, with extracted parasitics and 5% OCV. A figure marked *estimate* rests on the SRAM and register-file
views, which are typical only. The release 2.1 note (``doc/power_2.1.rst``) has the power breakdown.

.. list-table::
   :header-rows: 1

   * - Target (2.1)
     - 2.0 (r18)
     - 2.1
     - Source
   * - Power at most 130 mW at TT in mode func under ``test=workload`` seed 1, over the whole run
     - 156.1 mW
     - 116.2 mW (estimate): macros 86.3 mW (63.8 assumed, 18.8 on the clock pins), standard cells 29.9 mW
     - sign-off ``power`` (r20); ``make power-breakdown``
   * - clk_mc 833 ps, clk_dfi 1,666 ps, clk_cfg 3,332 ps; setup at SS with 5% OCV
     - +54.9 ps
     - +40.0 ps WNS (func), ``host_rdata_ready`` into an existing gate's enable; macro gate enables +52.8 ps,
       between clk_mc flops +46.1 ps, clk_mc to clk_cfg +192.8 ps, to clk_dfi +203.6 ps, clk_dfi to clk_mc +114.0 ps;
       shift met by 4.74 ns
     - sign-off ``slack``; slack by path class (``doc/reports/path_classes_2.1.txt``)
   * - Hold at SS and FF, both modes, 8 ps of uncertainty
     - +6.5 ps at FF
     - +6.4 ps at FF, at an SRAM data input (estimate); +24.0 ps at SS; macro gate enables +68.8 ps at FF
     - sign-off ``slack``; path classes
   * - Host ports 410 ps, scheduler ports 730 ps of clk_dfi, register port 2.0 ns of clk_cfg
     - +83.4 and +163.3 ps at the host ports
     - +34.3 ps (host input), +187.5 ps (host output), +418.8 and +681.8 ps (scheduler), +1,016.0 and +1,081.4 ps
       (register port); port skew 11.1, 12.3 and 1.5 ps at SS
     - path classes; sign-off ``clocks``
   * - Insertion clk_mc at most 350 ps, clk_dfi and clk_cfg at most 420 ps (SS)
     - mean 269.0, 265.0, 267.3 ps
     - mean 267.0 ps (latest 289.9), 260.1 ps (269.9), 255.0 ps (257.1); macro clock pins 255.3 to 286.0 ps
     - clock report at SS (r21; ``doc/reports/clock_2.1.txt`` from r19)
   * - Skew at most 80 ps, within each clock and across clk_mc and clk_dfi, at SS and FF
     - 33.8 ps across at SS, 32.4 at FF
     - 41.7, 22.7 and 16.4 ps; 42.7 ps across clk_mc and clk_dfi at SS, 43.7 ps at FF; clk_scan 49.2 ps
     - clock reports at SS and FF in both modes (r21)
   * - Clock slew at most 74 ps on every clock-tree pin at SS, both modes
     - 68.0 ps at SS
     - 63.1 ps at SS and 52.9 ps at FF over 21,903 pins; the 18 macro clock pins at most 31.7 ps at SS
     - clock slew report (r19 and r21, ``doc/reports/clock_slew_2.1.txt``)
   * - SLVT share at most 28% of instances
     - 9.01%
     - 6.89%
     - ``scripts/slvt_share.py``
   * - Static IR drop at most 3% a rail
     - 1.37% and 1.75%
     - 0.74% VDD, 1.34% VSS (estimate)
     - sign-off ``ir``
   * - Throughput at most 4.0 clk_mc cycles a pair each way; write latency at most 12; second fetch at most 6
     - 4.0, 4.0; 7; 2
     - 4.0, 4.0; 7; 2
     - bench of ``lpc-4800-lp``
   * - Outline, pins and pin order of 1.0; spare reach at most 20 um
     - no change; 20.0 um
     - no change of ports, pins, pin order or outline; 94 clusters, 20.0 um
     - sign-off ``frozen``; placement log
   * - Coverage and mutants
     - 30 of 30; second draw 29 of 30
     - 779 of 779 lines, 394 of 394 branches; 30 of 30 and 20 of 20; second draw 30 of 30 and 20 of 20
     - sign-off ``coverage`` and ``mutants``; ``--seed 2``

2.1's RTL is 2.0's with the macro gate patch, frozen at ``642611e`` once run r19, routed with the patch, had
non-negative setup at SS and 116.22 mW by the breakdown. The breakdown showed no other class that called for a
change of at least 1 mW except the clock tree (4.8 mW), which 2.1 leaves as 2.0 built it (Open).

Release 2.0
-----------

Release 2.0 of ``lpc`` is commit ``e4ea307``. It is the DDR5-4800 grade: release 1.2's function and registers
(ID 0x4C50_0320) built again from RTL to GDS for clk_mc at 0.833 ns, clk_dfi at 1.666 ns and clk_cfg at 3.332 ns, in
the outline, pins and pin order of 1.0 (Release 2.0: DDR5-4800 grade). The grade's RTL is 1.2's with no patch, frozen
at ``7563204`` after the placed trial met the period at every path class (run r16). Its bench is 1.2's with one patch
that prints the scheduler model's 40 ns round-trip bound.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Run r17, the first sign-off of ``lpc-4800`` with ``--record``, wrote its record and failed on the slew of one net
behind test_mode, which the grade's timing ECO now repairs. Run r18, ``make signoff`` on a clean checkout of
``e4ea307`` under the release bars, ended in one pass (173 minutes) with the GDS of 1.0, 1.1 and 1.2 equal to their
committed digests and SIGNOFF PASS for ``lpc``, ``lpc-eco``, ``lpc-metal`` and ``lpc-4800``, the last with 31 checks,
frozen, rebuilt, goals and record among them. Every project report passed on 2.0's database (13 of 13), and the
figures are in the README and ``doc/reports/signoff_r18.txt``. ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - Bench change
     - ``grade/4800/lpc_tb.patch``, ``grade/4800/design.json``
     - Applied after 1.2's patches by ``make grade-src`` to a copy in ``build/lpc_4800/src``
   * - Constraints
     - ``constraints/lpc_4800_func.sdc``; ``constraints/lpc_shift.sdc``
     - 1.0's functional constraints at the grade's periods; shift mode as in 1.0
   * - Flow
     - ``tools/grade.mk``; ``grade/4800/flow/place.tcl``, ``spares.tcl``, ``eco.tcl``; 1.0's other stage scripts
     - The grade's make builds it by 1.0's rules in ``build/lpc_4800``; no 1.x stage reads these files
   * - Sign-off configuration
     - ``signoff/lpc_4800.toml``, with the locked ``signoff/lpc_4800.limits.toml``
     - A frozen table against 1.0's final layout (ports, pins, pin order, outline), its own record
   * - Released views
     - ``views/2.0/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make grade-release``; ``lpc-4800``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Built, not committed
     - ``build/lpc_4800/views/lpc.gds``, ``lpc.v``, ``lpc.spef``
     - GDS, netlist and SPEF of the grade's layout
   * - Reports
     - ``doc/reports/signoff_r18.txt``, ``clock_2.0.txt``, ``clock_slew_2.0.txt``, ``path_groups_2.0.txt``,
       ``path_classes_2.0.txt``
     - Excerpts of r18
   * - Digests of the released GDS of 1.x
     - ``views/lpc_gds.digest``, ``views/1.1/lpc_gds.digest``, ``views/1.2/lpc_gds.digest``
     - Compared with the rebuilt GDS by ``make gds-digests`` in ``make signoff`` (review case G4)

The figures of release 2.0 come from run r18 (``runs/r18_release_4800.rst``, ``doc/reports/signoff_r18.txt``):
``make signoff`` on a clean checkout of ``e4ea307``, which rebuilt all four releases, matched the GDS of 1.0, 1.1
and 1.2 with their digests and signed off ``lpc``, ``lpc-eco``, ``lpc-metal`` and ``lpc-4800`` under the release
bars, two at a time, with the records compared. Timing is sign-off's, with extracted parasitics and 5% OCV. A figure marked *estimate*
rests on the SRAM and register-file views, which are typical only, and which the constraints derate by 0.90 and 1.10
(1.10 on their checks) at every corner.

.. list-table::
   :header-rows: 1

   * - Target (2.0)
     - Measured
     - Source
   * - clk_mc 833 ps, clk_dfi 1,666 ps, clk_cfg 3,332 ps; setup at SS with 5% OCV
     - +54.9 ps WNS (func), at the enable of a staging clock gate; +55.1 ps between clk_mc flops; clk_mc to clk_cfg
       +219.1 ps, clk_mc to clk_dfi +249.7 ps, clk_dfi to clk_mc +101.9 ps; shift met by 4.75 ns
     - sign-off ``slack``; slack by path class (``doc/reports/path_classes_2.0.txt``)
   * - Hold at SS and FF, both modes, 8 ps of uncertainty
     - +6.5 ps WNS at FF, at an SRAM data input (estimate); +24.6 ps at SS between scan flops
     - sign-off ``slack``
   * - Host ports 410 ps, scheduler ports 730 ps of clk_dfi, register port 2.0 ns of clk_cfg
     - worst slack +83.4 ps (host input), +163.3 ps (host output), +343.2 and +697.0 ps (scheduler inputs and
       outputs), +1,002.0 and +1,082.5 ps (register port)
     - slack by path class; sign-off ``clocks`` port skew 15.2, 11.0 and 1.6 ps at SS
   * - Insertion clk_mc at most 350 ps, clk_dfi and clk_cfg at most 420 ps (SS)
     - mean 269.0 ps (latest 285.7), 265.0 ps (272.4), 267.3 ps (269.4)
     - clock report at SS (``doc/reports/clock_2.0.txt``)
   * - Skew at most 80 ps, within each clock and across clk_mc and clk_dfi, at SS and FF
     - 33.8, 20.4 and 20.0 ps; 33.8 ps across clk_mc and clk_dfi at SS, 32.4 ps at FF; clk_scan 36.3 ps at SS
     - clock reports at SS and FF in both modes
   * - Clock slew at most 74 ps on every clock-tree pin at SS, both modes
     - 68.0 ps at SS and 52.4 ps at FF over 22,053 pins in func and shift (the 188 tied clock pins of spare flops
       left out)
     - clock slew report
   * - SLVT share at most 28% of instances
     - 9.01% (8,479 of 94,125)
     - ``scripts/slvt_share.py``
   * - Static IR drop at most 3% a rail, macros at 4.4 and 1.1 mW
     - 1.37% VDD (9.6 mV), 1.75% VSS (12.3 mV) (estimate); ``make ir`` 0.81% and 1.14%
     - sign-off ``ir`` with the bump sources
   * - Throughput at most 4.0 clk_mc cycles a pair each way; write latency at most 12; second fetch at most 6
     - 4.0 and 4.0 (38.4 GB/s); 7; 2, with the scheduler's round trip at 24 clk_dfi cycles (40 ns)
     - bench ``test=workload``, ``test=latency`` of ``lpc-4800``
   * - Outline 300 x 300 um with the 150 x 150 um notch, 90,000 um2; pins and pin order of 1.0
     - 90,000 um2; no change of ports, pins, pin order or outline against 1.0's final layout
     - sign-off ``goals`` and ``frozen``
   * - Spare clusters with reach at most 20 um
     - 94 clusters, 1,128 cells; farthest row point 20.0 um from a cluster
     - placement log (Floorplan, Spare cells)
   * - Power
     - 156.1 mW with the workload's activity at TT (estimate)
     - sign-off ``power``
   * - Coverage and mutants on the grade's RTL
     - 779 of 779 lines, 394 of 394 branches; 30 of 30 and 20 of 20 in control logic; second draw 29 of 30
     - sign-off ``coverage`` and ``mutants``; ``--seed 2``
   * - Released GDS of 1.0, 1.1 and 1.2 unchanged
     - every layer's digest matches
     - ``make gds-digests``

The grade's RTL is release 1.2's, with no grade patch, and it was frozen at ``7563204`` once the placed trial had
non-negative setup slack at SS at every path class (+19.6 ps, run r16). The threshold-voltage plan and synthesis
settings are 1.0's, synthesis mapping the logic for 833 ps from the grade's constraints.

Release 1.2
-----------

Release 1.2 of ``lpc`` is commit ``8b18ea0``. It is release 1.1 with STATUS bit 1, COUNTER_SATURATED, and ID
0x4C50_0320 (Interface, Register port), made as a metal-only ECO on 1.1's routed database (Release 1.2: metal-only
ECO): 46 gates from the spare cells of 12 clusters and 128 nets routed on M2 to M5, with no cell added, removed,
moved or resized. Wafers that carry 1.1's base layers take it with eight new masks, V1, M2, V2, M3, V3, M4, V4 and
M5 (``doc/reports/masks_1.2.txt``). ``rtl/`` and ``tb/`` are 1.0's, ``eco/`` holds 1.1's patches, and 1.2's RTL and
bench changes are the patches in ``eco/1.2``.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Run r13, the sign-off of ``lpc-metal`` with ``--record`` on ``a6acc68``, ended SIGNOFF PASS and wrote the record of
``lpc-metal``. Run r15, ``make signoff`` on a clean checkout of ``8b18ea0`` under the release bars, ended in one pass
with SIGNOFF PASS for ``lpc`` (30 checks), ``lpc-eco`` and ``lpc-metal`` (31 checks each, frozen, rebuilt, goals and
record among them). Every project report passed: 13 of 13 on 1.1's database and 17 of 17 on 1.2's, the patch
reports, the digest and the mask list among them. ``signoff/pending`` is empty.

``8b18ea0`` holds the patches, ECO scripts, sign-off configurations and views of ``570b1c5``. It adds the patch
reports to ``make metal-reports``, and ``make signoff`` runs at most two sign-off runs at once. Run r14, on
``570b1c5``, gave the same figures, but its runs of ``lpc-eco`` and ``lpc-metal`` ran out of memory beside the third
and were repeated in the same checkout.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL and bench change
     - ``eco/1.2/lpc_regs.patch``, ``eco/1.2/lpc_tb.patch``, ``eco/1.2/design.json``
     - Applied after 1.1's patches by ``make metal-src`` to a copy in ``build/lpc_metal/src``
   * - Base of 1.1
     - ``eco/1.2/release_1.1.digest``
     - 1.1's placement, checked before the ECO by ``make metal-digest``
   * - ECO
     - ``flow/metal_eco.tcl``, ``flow/metal_route.tcl``, ``scripts/def_splice.py``, ``flow/metal_finish.tcl``
     - Runs on 1.1's final database
   * - Sign-off configuration
     - ``signoff/lpc_metal.toml``
     - The locked limits of ``lpc``, a frozen table against 1.1's final layout with the base layers and V5 to M9
       held, goals on the change's size
   * - Released views
     - ``views/1.2/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make metal-release``; ``lpc-metal``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Built, not committed
     - ``build/lpc_metal/views/lpc.gds``, ``lpc.v``, ``lpc.spef``; ``build/lpc_metal/flow/reports/masks.txt``
     - GDS, netlist, SPEF of the ECO's layout, and the mask list
   * - Reports
     - ``doc/reports/masks_1.2.txt``, ``clock_SS_1.2.txt``, ``clock_FF_1.2.txt``, ``clock_shift_1.2.txt``,
       ``clock_slew_1.2.txt``, ``path_groups_1.2.txt``, ``signoff_r14.txt``; ``patch_1.2.txt``,
       ``signoff_r15.txt``
     - Excerpts of r14; excerpts of r15

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures come from run r15 (``runs/r15_release_metal.rst``, ``doc/reports/signoff_r15.txt``): ``make signoff``
on a clean checkout of ``8b18ea0``, in one pass of 140 minutes. It rebuilt 1.0 and 1.1, checked 1.1's placement
against the digest and ran the metal ECO. It then ran sign-off of ``lpc``, ``lpc-eco`` and ``lpc-metal`` under the
release bars, two at a time, with the records of r09, r11 and r13 compared, and the project's reports on the
databases of 1.1 and 1.2. ``8b18ea0`` holds the design, patches, scripts and views of ``570b1c5``, on which r14 gave
the same figures. It adds the patch reports, and it runs at most two sign-off runs at once, since r14's three side
by side ran out of memory.

Timing is sign-off's, with extracted parasitics and 5% OCV. A figure marked *estimate* rests on the SRAM and
register-file views, which are typical only. For them the constraints derate the macros' delays by 0.90 and 1.10 and
their setup and hold checks by 1.10 at every corner. The figures of 1.1 follow below.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (1.2)
     - Source
   * - clk_mc 909 ps, setup at SS with 5% OCV
     - +48.6 ps WNS (func), at a register-file input (estimate); +44.4 ps between flops; clk_mc to clk_cfg
       +136.7 ps; shift met by 4.82 ns
     - sign-off ``slack``; path-group table (``doc/reports/path_groups_1.2.txt``)
   * - Hold at SS and FF, both modes
     - +7.4 ps WNS at FF, at an SRAM data input (estimate); +23.7 ps at SS between flops. The path-group table
       reads +3.4 ps at FF, also at an SRAM pin (estimate)
     - sign-off ``slack``; path-group table
   * - Insertion clk_mc at most 350 ps, clk_dfi and clk_cfg at most 420 ps (SS)
     - mean 269.1 ps (latest 291.5), 264.7 ps (270.7), 267.8 ps (274.1, the new sink)
     - clock report at SS (``doc/reports/clock_SS_1.2.txt``)
   * - Skew at most 80 ps, within each clock and across clk_mc and clk_dfi
     - 41.3, 28.1 and 10.1 ps; 48.9 ps across clk_mc and clk_dfi at SS, 33.1 ps at FF
     - clock reports at SS and FF
   * - New clock sink on an ungated clk_cfg leaf (review case M3)
     - ``spare_5_1_flop_1`` on ``clknet_leaf_5__09625_``, arrival 274.1 ps at SS and 176.9 ps at FF
     - clock reports in both modes
   * - Insertion and skew in shift mode (clk_scan, no insertion target)
     - 19,746 sinks: mean 266.9 ps (latest 289.8), skew 48.9 ps at SS; mean 170.3 ps (185.7), skew 33.1 ps at FF
     - clock report in shift mode (``doc/reports/clock_shift_1.2.txt``)
   * - Clock slew at most 74 ps on every clock-tree pin (constraints)
     - 70.1 ps at SS, 58.6 ps at FF, in func and shift, over 21,921 pins (the 169 tied clock pins of spare flops left out)
     - clock slew report (``doc/reports/clock_slew_1.2.txt``)
   * - SLVT share at most 28% of instances
     - 2.96% (2,811 of 95,010)
     - ``scripts/slvt_share.py``
   * - Die area at most 90,000 um2
     - 90,000 um2 (300 x 300 um)
     - sign-off ``goals``
   * - Write and read throughput at most 4.0 clk_mc cycles a pair; write latency at most 12; second fetch at most 6
     - 4.0 and 4.0; 7; 2
     - bench ``test=workload``, ``test=latency``
   * - Static IR drop at most 3% a rail
     - 1.24% VDD (8.7 mV), 1.59% VSS (11.1 mV) (estimate); ``make ir`` 0.67% and 1.04%
     - sign-off ``ir`` with the bump sources
   * - Power
     - 142.5 mW with the workload's activity at TT (estimate)
     - sign-off ``power``
   * - Coverage at least 90% of lines and branches; mutants
     - 100% (779 of 779) and 100% (394 of 394); 30 of 30, 20 of 20 in control logic
     - sign-off ``coverage`` and ``mutants`` on the patched RTL
   * - Frozen against 1.1: ports, pins, pin order, outline, clock tree, base layers, V5 to M9
     - No change but the listed clock sink ``spare_5_1_flop_1``
     - sign-off ``frozen``
   * - ECO goals: no cell added, removed, resized or moved; nets rerouted at most 132
     - 0, 0, 0, 0; 128
     - sign-off ``goals``
   * - Masks to remake (metal layers only, M6 to M9 and their vias held)
     - V1, M2, V2, M3, V3, M4, V4, M5; no base layer differs, the placement matches 1.1's digest
     - ``make metal-masks``, ``make metal-digest`` (``doc/reports/masks_1.2.txt``)

The change left setup at SS at +48.6 ps and hold at FF at +7.4 ps, both at macro pins. The worst clk_mc to clk_cfg
path lost 1.4 ps (+138.1 to +136.7 ps), from the new loads on counter_q[2:0]. The new paths themselves have 2.61 ns
of setup slack at SS. Their hold is set by the scan path between two counter flops whose QN net the patch taps
(+57.8 ps at SS, +24.5 ps at FF). Their largest slew is 235.0 ps at SS, under the library's 320 ps. These figures
come from r15's patch reports on sign-off's parasitics (``doc/reports/patch_1.2.txt``, Release 1.2 note).

.. image:: metal_spares.png
   :width: 320
   :alt: The 12 spare clusters that release 1.2 uses and the nets of its patch

Power and drop of release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM views give leakage only, so the specification assumes 4 mW for each 64x256 macro and 1 mW for each 64x64
macro, 58 mW in all. Sign-off adds that figure to each macro's own library power under the workload's activity at TT,
so its macro share (114.8 mW: 58 mW assumed and 56.8 mW from the views) holds the assumption plus what the views give.
The drop that sign-off reads with the bump sources rests on that power.

``make ir`` is the flow's own estimate on the same final grid and sources. It gives 0.67% on VDD and 1.04% on VSS on
the databases of 1.1 and 1.2, from 85.8 mW at SS with the timer's default activity and the specification's 58 mW on the
macros alone. Both leave out the pads that would reach into the notch, and sign-off's figures are higher because its
power is.

Release 1.1
-----------

Release 1.1 of ``lpc`` is commit ``792f45a``. It is release 1.0 with one change of the register port: the eleven
event counters saturate at 0xFFFF_FFFF and are loaded by a write to their address, and ID reads 0x4C50_0220
(Interface, Register port). The change was made as a functional ECO on 1.0's routed database (Release 1.1: counter
ECO), with 1,020 spare cells for later metal-only changes, and the router's ten uncounted M1 loops on clk_mc leaf
nets were removed in the same round. ``rtl/`` and ``tb/`` are 1.0's; the RTL and bench changes are the patches in
``eco/``.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Run r11, the sign-off of ``lpc-eco`` with ``--record`` on a clean checkout of ``86180e1``, wrote the record of
``lpc-eco``. Its only failed check was ``rebuilt``, on views that ``d2a6191`` replaced with the ones that r11 built.
Run r12, ``make signoff`` on a clean checkout of ``792f45a`` under the release bars, ended SIGNOFF PASS for ``lpc``
(30 checks) and for ``lpc-eco`` (31 checks, frozen, rebuilt, goals and record among them), and every project report
on the ECO's database passed (13 of 13). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL and bench change
     - ``eco/lpc_regs.patch``, ``eco/lpc_tb.patch``, ``eco/design.json``
     - Applied by ``make eco-src`` to a copy in ``build/lpc_eco/src``
   * - ECO
     - ``flow/eco_counters.tcl``, ``flow/eco_clock_loops.tcl``, ``flow/spares.tcl``, ``scripts/eco_overlaps.py``
     - Runs on 1.0's final database
   * - Sign-off configuration
     - ``signoff/lpc_eco.toml``
     - The locked limits of ``lpc``, a frozen table against 1.0's final layout, goals on the change's size
   * - Released views
     - ``views/1.1/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make eco-release``; ``lpc-eco``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Views built, not committed
     - ``build/lpc_eco/views/lpc.gds``, ``lpc.v``, ``lpc.spef``
     - GDS, netlist without fill and taps, SPEF of the ECO's layout
   * - Reports
     - ``doc/reports/clock_SS_1.1.txt``, ``clock_FF_1.1.txt``, ``clock_shift_1.1.txt``, ``clock_slew_1.1.txt``,
       ``path_groups_1.1.txt``, ``signoff_r12.txt``
     - Excerpts of r12

1.0's views, record and make targets stay as they were, and ``make signoff-1.0`` repeats release 1.0's run.

Results
~~~~~~~

The figures come from run r12 (``runs/r12_release_eco.rst``, ``doc/reports/signoff_r12.txt``): ``make signoff`` on
a clean checkout of ``792f45a``, which rebuilt 1.0, ran the ECO, ran sign-off of ``lpc`` and ``lpc-eco`` under the
release bars with the records of r09 and r11 compared, and ran the project's reports on the ECO's database.

Timing is sign-off's, with extracted parasitics and 5% OCV. A figure marked *estimate* rests on the SRAM and
register-file views, which are typical only. For them the constraints derate the macros' delays by 0.90 and 1.10 and
their setup and hold checks by 1.10 at every corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (1.1)
     - Source
   * - clk_mc 909 ps, setup at SS with 5% OCV
     - +48.6 ps WNS (func), at a register-file input (estimate); +44.4 ps between flops; clk_mc to clk_cfg
       +138.1 ps; shift met by 4.82 ns
     - sign-off ``slack``; path-group table
   * - Hold at SS and FF, both modes
     - +7.4 ps WNS at FF, at an SRAM data input (estimate); +23.8 ps at SS between flops. The path-group table
       reads +3.4 ps at FF, also at an SRAM pin (estimate)
     - sign-off ``slack``; path-group table (``doc/reports/path_groups_1.1.txt``)
   * - Insertion clk_mc at most 350 ps, clk_dfi and clk_cfg at most 420 ps (SS)
     - mean 269.1 ps (latest 291.5), 264.7 ps (270.7), 267.0 ps (269.9)
     - clock report at SS (``doc/reports/clock_SS_1.1.txt``)
   * - Skew at most 80 ps, within each clock and across clk_mc and clk_dfi
     - 41.3, 28.1 and 6.2 ps; 48.9 ps across clk_mc and clk_dfi at SS, 33.0 ps at FF
     - clock reports at SS and FF
   * - Insertion and skew in shift mode (clk_scan, no insertion target)
     - 19,745 sinks: mean 266.9 ps (latest 289.7), skew 48.9 ps at SS; mean 170.2 ps (185.7), skew 33.0 ps at FF
     - clock report in shift mode (``doc/reports/clock_shift_1.1.txt``)
   * - Clock slew at most 74 ps on every clock-tree pin (constraints)
     - 70.1 ps at SS, 58.6 ps at FF, in func and shift, over 21,920 pins (the 170 tied clock pins of spare flops left out)
     - clock slew report (``doc/reports/clock_slew_1.1.txt``)
   * - SLVT share at most 28% of instances
     - 2.96% (2,811 of 95,010)
     - ``scripts/slvt_share.py``
   * - Starting utilization 53% of the L
     - 53.0% at the floorplan, 56.4% after the ECO
     - floorplan check
   * - Die area at most 90,000 um2
     - 90,000 um2 (300 x 300 um)
     - sign-off ``goals``
   * - Write and read throughput at most 4.0 clk_mc cycles a pair; write latency at most 12; second fetch at most 6
     - 4.0 and 4.0; 7; 2
     - bench ``test=workload``, ``test=latency``
   * - Static IR drop at most 3% a rail
     - 1.24% VDD (8.7 mV), 1.59% VSS (11.1 mV) (estimate)
     - sign-off ``ir`` with the bump sources
   * - Power
     - 142.5 mW with the workload's activity at TT, 114.8 mW of it in the macros (estimate)
     - sign-off ``power``
   * - Coverage at least 90% of lines and branches; mutants
     - 100% (769 of 769) and 100% (390 of 390); 30 of 30, 20 of 20 in control logic
     - sign-off ``coverage`` and ``mutants`` on the patched RTL
   * - Frozen against 1.0: ports, pins, pin order, outline, clock tree, placement
     - No change but the listed clock sinks: 25 write data flops, two lockups, 170 spare flops
     - sign-off ``frozen``
   * - ECO goals: cells added at most 1,797; removed, resized, moved none; nets rerouted at most 5,000
     - 1,747; 0, 0, 0; 3,811
     - sign-off ``goals``

Release 1.0's figures (run r09, equal in r10) are below. The change moved setup at SS from +48.7 to
+48.6 ps and hold at FF from +7.3 to +7.4 ps, both at macro pins. The worst clk_mc to clk_cfg path, which now passes
an AO221 ahead of the counter flops, went from +172.8 ps to +138.1 ps.


Release 1.0
-----------

Release 1.0 of ``lpc`` is commit ``37189ba``. It holds the frozen RTL of commit ``08850cb``, the flow that
takes it to GDS in the 300 x 300 um L outline, the sign-off configuration with the locked limits, and the hand-off
views that the flow builds from the final database. Run r09, ``make signoff`` on a clean checkout of
``75d2dc8``, passed every project report, and its sign-off run with ``--record`` ended SIGNOFF PASS and wrote the
record that ``37189ba`` adds. Run r10, ``make signoff`` on a clean checkout of ``37189ba`` under the release bars,
ended SIGNOFF PASS with 30 checks passed, lock, rebuilt, goals and record among them, and every project report
passed. Its figures equal r09's. ``signoff/pending`` is empty.
It carries the faults that releases 3.1 and 3.2 repair (review cases F1 to F4).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``design.json``
     - RTL unchanged since the freeze at ``08850cb``
   * - Constraints
     - ``constraints/lpc_func.sdc``, ``constraints/lpc_shift.sdc``
     - Functional and scan shift modes
   * - Flow
     - ``flow/``, ``scripts/``, ``tools/``, ``Makefile``
     - Synthesis, scan, floorplan, grid, placement, tree, routing, ECO, fill, GDS and views
   * - Released views
     - ``views/lpc.lef``, ``views/lpc_ss.lib``, ``views/lpc_ff.lib``, ``views/lpc.sdc``, ``views/lpc_shift.sdc``
     - Written by ``make views``; sign-off's ``rebuilt`` check holds them equal to the views that the run rebuilds
   * - Views built, not committed
     - ``build/views/lpc.gds``, ``lpc.v``, ``lpc.spef``
     - GDS merged with the kit's cells and fill, top cell ``lpc``; netlist without fill and taps; SPEF of the final
       layout
   * - Reports
     - ``doc/reports/clock_SS.txt``, ``clock_FF.txt``, ``clock_slew.txt``, ``path_groups.txt``,
       ``signoff_r09.txt``, ``signoff_r10.txt``
     - Excerpts of r09 and r10
   * - Notes
     - ``doc/integration.rst``
     - Outline, pins, clocks, resets, budgets, scan, power and known limits for chip integration

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - Setup WNS at SS, func
     - +48.7 ps, at a register-file input (estimate); +44.6 ps between flops
   * - Hold WNS at FF
     - +7.3 ps, at an SRAM data input (estimate)
   * - Insertion at SS, clk_mc, clk_dfi, clk_cfg (mean)
     - 268.7, 264.4 and 263.1 ps
   * - Skew at SS within clk_mc, clk_dfi, clk_cfg, and across clk_mc and clk_dfi
     - 40.3, 28.1, 4.1 and 47.9 ps
   * - Worst clock slew, SS and FF
     - 69.2 and 58.6 ps against 74 ps
   * - Static drop, VDD and VSS
     - 1.24% and 1.59% (estimate)
   * - Power at TT with the workload
     - 142.4 mW, 114.8 mW of it in the macros (estimate)
   * - Cells after synthesis, instances at the end without fill and taps
     - 68,098, and 93,263 standard cells beside the 16 macros
   * - Utilization of the L, floorplan and end
     - 53.0% and 56.1%

Rebuilding
~~~~~~~~~~

``make signoff`` on a clean checkout rebuilds the release from the committed files and the installed tools, and ends
with the sign-off verdict and the project's reports. The flow runs synthesis and placement at 8 threads and the
later stages at 4, which the make variables fix, so a rebuild gives the same layout. r09 rebuilt the views byte for
byte equal to those committed from r08's layout. ``make views`` alone builds the hand-off views.

Open and estimated
~~~~~~~~~~~~~~~~~~

- The SRAM and register-file views are typical only. Every slack at a macro pin, the macro clock arrivals, the
  macros' power and the drop that follows from it are estimates (Integration, Known limits).
- Insertion and skew in shift mode were not reported for 1.0; release 1.1's reports give them. Clock slew at TT is
  read only by sign-off at clock pins.
- Gate-level simulation runs the reset tests from sign-off's own start states, not from the bench's random start.
