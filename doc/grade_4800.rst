Release 2.0: DDR5-4800 grade
============================

Release 2.0 is ``lpc`` built again from RTL to GDS for the faster part of the chip, whose channels run at DDR5-4800.
The DRAM clock is 2.4 GHz, so clk_mc runs at 0.833 ns (1,200.5 MHz), clk_dfi at 1.666 ns and clk_cfg at 3.332 ns.
One pair every four clk_mc cycles in each direction is then 38.4 GB/s, a DDR5-4800 channel's peak. The block takes
the slot of the 1.1 GHz block on the die: the same L outline, pins, pin order and macro name in the LEF, and the same
function and registers as release 1.2 (counters, STATUS bit 1, ID 0x4C50_0320). Releases 1.0, 1.1 and 1.2 stay
buildable and signed off as they are.

Sources and build
-----------------

The grade's sources are release 1.2's, ``rtl/`` with the patches of ``eco/`` and ``eco/1.2``, plus the grade's own
patches in ``grade/4800``, which ``make grade-src`` applies to a copy under ``build/lpc_4800/src``. ``rtl/`` and
``tb/`` stay at release 1.0. The grade has one patch, to the bench, and no RTL patch (Trial).

``tools/grade.mk`` builds the grade by 1.0's make rules in a make of its own, pointed at the grade's folders, at the
grade's constraints ``constraints/lpc_4800_func.sdc`` and at the grade's stage scripts in ``grade/4800/flow`` where
they differ from 1.0's. No stage of 1.0, 1.1 or 1.2 reads a file of ``grade/4800`` or the grade's constraints, and
``make signoff`` compares the rebuilt GDS of 1.0, 1.1 and 1.2 with their committed digests, layer by layer, so a
setting of the grade that reached a 1.x stage would fail it (review case G4). The shift-mode constraints are 1.0's
``constraints/lpc_shift.sdc``, since clk_scan keeps its 10 ns.

The grade's constraints are 1.0's with the new periods, arranged in the same way by clock and interface. The
uncertainties and the port delays stay in picoseconds and nanoseconds, since the PLL's jitter, the tree's margins and
the neighbours' wires do not scale with the period. The reset bounds are one period of each grade clock: 833 ps for
rst_mc_n, 1,666 ps for rst_dfi_n and 3,332 ps for rst_cfg_n.

Budgets at 0.833 ns
-------------------

The budgets take the setup uncertainties of 1.x (27, 55 and 110 ps) and its 8 ps of hold uncertainty. Timing is at
SS (0.63 V, 100 C) with 5% OCV on the standard cells, while the SRAM and register file carry 0.90 and 1.10 on their
delays and 1.10 on their checks, because their views are typical only. The registers are the kit's LVT scan flop
``SDFHx1_ASAP7_75t_L``, which drives QN only.

All figures are in ps as the timer reports them, with the derates applied, so the 670 ps of logic and wire below
come to about 640 ps of table delay without the derate. The Liberty figures and the budget lines at 0.833 and 0.909 ns
are printed by ``scripts/liberty_budget.py``. By default it reads the kit's SEQ LVT SS library (the older date where
the kit ships two) and the views of ``fakeram7_64x256`` and ``fakeregfile_64x64`` under ``$FLOW_HOME``. Other files,
plain or gzipped, can be named instead:

.. code-block:: sh

   python3 scripts/liberty_budget.py
   python3 scripts/liberty_budget.py --lib SEQ.lib.gz --lib fakeram7_64x256.lib --lib fakeregfile_64x64.lib

Clock to QN is read at clock slews of 40 ps and 74 ps, the clock-path limit that the 2.0 constraints set at SS, and
at QN loads of 2.88 and 5.76 fF. Both loads are index points of the table, and the worse of rise and fall is taken.
Setup of D is the arc without a ``when`` condition, read at a D slew of 40 ps (20 and 80 ps are printed too). Points
between the index values are interpolated linearly. The macro tables hold one value at every point.

.. list-table:: clk_mc budget lines at 0.833 ns (ps)
   :header-rows: 1

   * - Line
     - Plan
     - Kit tables and 1.x layout
     - Points or derivation
   * - Setup uncertainty
     - 27
     - 27
     - Constraints
   * - OCV on the unshared clock tree
     - 20
     - 19 by the 5% model, about 27 in the 1.x timing where the ends split at the first branch
     - See below
   * - Clock to QN with the 1.05 derate
     - 81 to 99
     - 81.4 to 99.0 (77.5 to 94.3 in the table), 86.7 to 104.4 at a 74 ps clock slew
     - Clock slew 40 ps, QN load 2.88 to 5.76 fF
   * - Setup of D
     - about 25
     - 25.0, 21.4 at a 74 ps clock slew, 30.3 at an 80 ps D slew
     - D slew 40 ps, clock slew 40 ps
   * - Logic and wire, register to register
     - about 670
     - 662 to 680, 660 to 678 at a 74 ps clock slew, 655 with 27 ps of OCV at the heavy load
     - 833 - 27 - 20 - clock to QN - setup
   * - SRAM clock to output with the 1.10 derate
     - 240
     - 239.8 (218 in the view)
     - Every point
   * - Logic and wire, SRAM output to register
     - about 520
     - 521
     - 833 - 240 - 27 - 20 - 25
   * - Logic and wire, register to SRAM input
     -
     - 632 to 650
     - 833 - 27 - 20 - clock to QN - 55
   * - SRAM and register file setup and hold
     - 55
     - 50 in the views, 55 with the 1.10 check derate
     - Every point
   * - SRAM and register file minimum period
     - 157
     - 157 on every macro clock pin
     - ``min_period``
   * - Host port share
     - 396
     - 396 (472 at 0.909 ns)
     - 833 - 410 - 27
   * - Scheduler port share
     - 881
     - 881 (1,033 at 0.909 ns)
     - 1,666 - 730 - 55
   * - Register port share
     - 1,222
     - 1,222 (1,526 at 0.909 ns)
     - 3,332 - 2,000 - 110

A port share still holds the port register's setup and the OCV and skew of its clock, and at an output also its clock
to QN, so the logic behind a port gets less than the share.

The OCV line is the late-minus-early spread of the clock over the parts of the launch and capture branches that the two
ends do not share. The timer credits the spread on the shared part back as clock reconvergence pessimism. In release
1.0's routed DEF, as rebuilt by run r15, the port, the root mux, ``clkbuf_0__09623_`` and ``clkbuf_leaf_0__09623_``
form one chain, and the tree first branches at the output of ``clkbuf_leaf_0__09623_`` (three branches). Every pair of
registers therefore shares about 78 ps of the 269 ps mean insertion at SS (run r09), which is 29%. With 5% each way on
the 191 ps left on each branch, the OCV is 0.05 x 2 x 191 = 19 ps, the plan's 20 ps. At the 350 ps limit of insertion
the same model gives 27 ps.

The timer's spread is wider than the derate alone would make it. In the flow's final setup report of the same run at
SS, the late and early arrivals at a node of the tree differ by 13 to 14% of their mean, against 10% for 0.95 and 1.05.
The credits in that report are these:

.. list-table:: Reconvergence credits at SS, release 1.0 as rebuilt by run r15 (ps)
   :header-rows: 1

   * - Ends split after
     - Shared arrival (mean of late and early)
     - Credit (late minus early)
     - OCV left on the path
   * - ``clkbuf_leaf_0__09623_`` (first branch)
     - 77.6
     - 10.1
     - about 27
   * - ``clkbuf_2_1__f__09623_``
     - 108.3
     - 14.2
     - about 23
   * - ``clkbuf_leaf_8__09623_``
     - 166.6
     - 22.7
     - about 15
   * - ``clkbuf_5_8__f__09623_``
     - 192.8
     - 26.9
     - about 10

The last column takes the spread at a register as 13.9% of 269 ps, about 37 ps, and subtracts the credit. So 20 ps
covers a path whose ends share the tree for about 130 ps, half the insertion, and a path that splits at the first
branch needs about 27 ps (about 39 ps at 350 ps of insertion). Of the five worst clk_mc setup paths in the report,
three share ``clkbuf_5_8__f__09623_``, and two end at macro clock pins and split after ``clkbuf_leaf_0__09623_`` and
``clkbuf_2_1__f__09623_``. These figures come from the 1.x tree. The routed slack of 2.0 by path class (Trial) is sign-off's, with the OCV that
the timer applies to 2.0's own tree.

The kit's tables differ from the plan's figures in these places:

- The plan's 77 to 94 ps of clock to QN is the 40 ps clock-slew column. At the 74 ps limit it is 82.6 to 99.4 ps
  (86.7 to 104.4 ps derated), while setup falls by 3.6 ps, so the sum grows by about 2 ps.
- The plan's 115 ps of clock to QN and setup is the middle of a range. The tables give 106 to 124 ps, so logic and
  wire get 662 to 680 ps, and about 670 ps holds only at the middle of the load range.
- Setup is 25 ps at a 40 ps D slew but 30.3 ps at 80 ps.
- The macros' setup and hold are 50 ps in their views. The 55 ps of the plan already holds the 1.10 check derate.

Trial
-----

The trial synthesized release 1.2's RTL for 833 ps and placed it with 1.0's scripts, with scan flops, clock gates,
OCV and the uncertainties in and the clocks ideal (run r16). Every path class met the period after placement:

.. list-table:: Worst setup slack at SS by path class (ps), placed (r16) and routed with sign-off's parasitics (r18)
   :header-rows: 1

   * - Path class
     - Placed
     - Routed
     - What set it
   * - clk_mc register to register
     - +36.7
     - +55.1
     - Synthesis mapped for 833 ps
   * - From SRAM and register-file outputs
     - +393.3
     - +347.9
     - Read registers beside their macros
   * - To SRAM and register-file inputs
     - +19.6
     - +67.0
     - The staging banks' chip enables, repaired after the tree
   * - Host ports (in, out)
     - +116.7, +169.5
     - +83.4, +163.3
     - ``host_rdata_ready`` into the enables of the return path's clock gates; ``host_req_ready``
   * - Scheduler ports (in, out)
     - +474.7, +711.5
     - +343.2, +697.0
     - 881 ps of share; ``sch_rd_id`` into the sequencer's data-valid register
   * - clk_mc to clk_dfi, clk_cfg
     - +244.5, +216.6
     - +249.7, +219.1
     - Whole clk_dfi and clk_cfg periods less one clk_mc period
   * - clk_dfi to clk_mc
     - +101.1
     - +101.9
     - One clk_mc period, from the sequencer's read-data registers

The plan had expected the trial at -30 to -40 ps, from 1.2's +44.4 ps between flops at 0.909 ns less 76 ps. Placed at
0.833 ns with the same scripts, 1.2's own netlist, mapped for 909 ps, gave +12.4 ps between flops. 1.2's margin at
0.909 ns was what the flow's repair left above its own margin, not the depth of the logic, and mapping for the
shorter period gained another 24 ps. So no path class called for a fix: no threshold-voltage change beyond 1.0's
plan, no placement change and no pipeline register.

Threshold-voltage plan
----------------------

The plan is 1.0's. LVT is the base and gives the registers, the clock tree is built of SLVT buffers as in 1.0, and
synthesis and the timing repairs take SLVT for logic only where a path misses the period with LVT. No RVT cell is
used. The share is counted on the final DEF by ``scripts/slvt_share.py``, without macros, taps and fill: 9.01% of the
instances of 2.0 (8,479 of 94,125), against 2.96% in 1.2 and the specification's 28%. The rise comes from synthesis
at 833 ps, and most of the SLVT cells lie in the decompressor, the compressor and the staging buffer (1,899, 1,763
and 1,087 of 8,479).

Grade patches
-------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Units
     - Reason
   * - ``grade/4800/lpc_tb.patch``
     - Bench only
     - Review case G5. The bench already bounds the scheduler model's round trip at 40 ns at the run's period,
       ``$rtoi(40 / (2 x period))``, which is 24 clk_dfi cycles at 1.666 ns (39.98 ns) and 22 at 1.818 ns. The patch
       prints the bound at the start of every run and changes nothing else

The grade has no RTL patch, so the RTL frozen for the grade is release 1.2's (review case G1, r16). No patch adds a
register anywhere, and in particular none on a path that reads protocol state and writes it back (review case G3).

Floorplan, spares and clock
---------------------------

The floorplan is 1.0's: the same outline, pins and pin order from the same pin script, and the same macro places,
since no path class of the trial pointed at a macro. Sign-off's frozen check holds the ports, pins, pin order and
outline against 1.0's final layout.

The spare clusters of release 1.1 are placed with the logic, after detailed placement, by the grade's
``grade/4800/flow/spares.tcl``: the same cells and checkerboard grid of 19.7 um, and the same rule for points that
fall on a macro, its halo or the notch. The grid alone leaves a band under the notch's south edge up to 24.6 um from a
cluster, as in 1.1. The script therefore puts a cluster on the row point nearest the sample farthest from any cluster,
again and again, until no sample of the rows lies more than 20 um (L1) from a cluster. It took 9 such clusters, 94 in
all with 1,128 cells (146.6 um2), and the largest distance from the rows to a cluster is 20.0 um. The clusters of
the gaps are named ``spare_gap_<n>_<cell>``.

The clock structure is 1.0's: the root mux, the divider gates with their generated clocks, and the trees built at SS
by ``flow/cts.tcl`` with the macros' clock pins on the register tree. The grade's timing ECO (``grade/4800/flow/eco.tcl``)
adds one step to 1.0's: nets behind test_mode, which is constant in both modes and so gets no slew from the timer,
are checked and repaired with test_mode left free (r17).

Integration
-----------

At the pins 2.0 is 1.2: the same ports, pin shapes, pin order, outline and macro name in the LEF
(``views/2.0/lpc.lef``), and the same function, registers and ID. What differs is timing. The views in ``views/2.0``
are written with the grade's constraints at 0.833 ns, each corner in a session of its own, and the chip must time the
block with its 1.2 GHz clocks and the same port budgets in nanoseconds.

Release 2.0 can also serve a DDR5-4400 channel with clk_mc at 0.909 ns. Every edge of clk_dfi and clk_cfg is an edge
of clk_mc, so every setup relation is a whole number of clk_mc periods and lengthens by 76 ps for each. That is 76 ps
within clk_mc and between clk_mc and a divided clock, 152 ps within clk_dfi and 304 ps within clk_cfg. Hold relations
span no period, so hold checks do not change. The port delays are given in ns and stay as they are, so the port shares
grow to the 1.x figures in the table. The clock tree, its insertion and skew do not depend on the period, and the
minimum period and pulse width checks only get looser. The bench counts throughput and latency in cycles, so its
results hold, and one pair every four cycles of 0.909 ns is 35.2 GB/s, the peak of a DDR5-4400 channel. The 2.0
sign-off does not show timing at 0.909 ns. Its runs and its Liberty views are made with the 0.833 ns constraints, and
the chip integrator times a 1.1 GHz channel with its own 1.1 GHz constraints.
