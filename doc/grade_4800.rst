Release 2.0: DDR5-4800 grade
============================

Budgets at 0.833 ns
-------------------

Release 2.0 runs clk_mc at 0.833 ns, clk_dfi at 1.666 ns and clk_cfg at 3.332 ns. The setup uncertainties (27, 55
and 110 ps), the 8 ps of hold uncertainty and the port delays are those of 1.x. Timing is at SS (0.63 V, 100 C) with
5% OCV on the standard cells, while the SRAM and register file carry 0.90 and 1.10 on their delays and 1.10 on their
checks, because their views are typical only. The registers are the kit's LVT scan flop ``SDFHx1_ASAP7_75t_L``,
which drives QN only.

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
``clkbuf_2_1__f__09623_``. These figures come from the 1.x tree, and the 2.0 tree must be read again once it is built.

The kit's tables differ from the plan's figures in these places:

- The plan's 77 to 94 ps of clock to QN is the 40 ps clock-slew column. At the 74 ps limit it is 82.6 to 99.4 ps
  (86.7 to 104.4 ps derated), while setup falls by 3.6 ps, so the sum grows by about 2 ps.
- The plan's 115 ps of clock to QN and setup is the middle of a range. The tables give 106 to 124 ps, so logic and
  wire get 662 to 680 ps, and about 670 ps holds only at the middle of the load range.
- Setup is 25 ps at a 40 ps D slew but 30.3 ps at 80 ps.
- The macros' setup and hold are 50 ps in their views. The 55 ps of the plan already holds the 1.10 check derate.

Release 2.0 can also serve a DDR5-4400 channel with clk_mc at 0.909 ns. Every edge of clk_dfi and clk_cfg is an edge
of clk_mc, so every setup relation is a whole number of clk_mc periods and lengthens by 76 ps for each. That is 76 ps
within clk_mc and between clk_mc and a divided clock, 152 ps within clk_dfi and 304 ps within clk_cfg. Hold relations
span no period, so hold checks do not change. The port delays are given in ns and stay as they are, so the port shares
grow to the 1.x figures in the table. The clock tree, its insertion and skew do not depend on the period, and the
minimum period and pulse width checks only get looser. The bench counts throughput and latency in cycles, so its
results hold, and one pair every four cycles of 0.909 ns is 35.2 GB/s, the peak of a DDR5-4400 channel. The 2.0
sign-off does not show timing at 0.909 ns. Its runs and its Liberty views are made with the 0.833 ns constraints, and
the chip integrator times a 1.1 GHz channel with its own 1.1 GHz constraints.
