Clock tree
==========

The block has one clock tree. ``clk_mc`` enters at the middle of the south edge and passes the root mux
(``u_clocking.u_root_mux``), which selects ``clk_scan`` in test mode. clk_dfi and clk_cfg are the root clock with all
but one pulse in two or four gated off, by the clock gates ``u_clocking.u_dfi_gate`` and ``u_clocking.u_cfg_gate``.
Both divided clocks are therefore gated branches of the clk_mc tree, like the 196 functional clock gates, and the tree
builder balances every branch against the others. No delay is added to a branch by hand.

The tree is built by ``flow/cts.tcl`` from the placed database. Routing, the timing ECO and fill follow in
``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``.

Structure
---------

- The tree is built at the slow corner with wires estimated on M5 (19 ohm/um) rather than at the platform's mean
  for clock wires (51 ohm/um), because every net above the leaves is routed on M5 to M7.
- Clock buffers are SLVT, BUFx4f to BUFx16f. The last build placed 1,030 of them, and its leaf buffers drive at
  most 64 pins each. Leaf nets route on the signal layers.
- Clock nets get no non-default rule and route at the default width and spacing.
- The tree builder leaves a clock gate that drives ten registers or fewer with no buffer, and sign-off wants every
  clock pin reached through a built tree. Such a gate gets one clock buffer before the build, kept through it, so
  that the branch is balanced with the buffer in place. In the current netlist this is ``u_staging.u_slot_gate`` (6
  registers). The script stops if a gate still drives registers directly after the build.
- Release 2.1 clocks each macro clock pin through a gate of its own in the macro's wrapper. The script moves each
  such gate beside its macro's clock pin, 3 um outside the halo, and counts macro clock pins (clk, rclk, wclk) as
  registers in the rule above. A gated net with a macro pin gets a BUFx6f, because the gate alone would give an edge
  of 133 to 144 ps into the pin at SS against the 74 ps limit (review case P1). The check after the build covers
  these nets too. In 1.x and 2.0 no gate drives a macro pin, and these rules find nothing.
- ``scan_en`` keeps the buffer tree that placement gave it. Functional mode holds scan_en by case analysis, so no
  repair looks at its net, and the script stops if the port drives more than 16 scan enables itself.

Repair
------

Once the tree stands, the constraints are read again, because the port budgets count from the mean clock arrival.
Setup is repaired at the slow corner. Hold is repaired at the slow and fast corners in both modes, since shift mode
times the capture paths with the dividers bypassed. HB delay cells are allowed for hold alone. The same repairs run
again on global routes, and the ECO stage repairs what is left on the extracted routed design.

Macro clock pins
----------------

The 18 clock pins of the 16 macros stay on the clock net while the tree is built. The tree builder gives each pin a
leaf buffer of its own, fed from a net of the ungated register tree, and balances it with the registers. On the
placement of an earlier netlist the tree was also built with the macro pins disconnected, and each macro was hung
afterwards on a new leaf buffer, fed from the register tree net whose arrival came closest to 20 ps ahead of the
register mean. The staging and write buffer macros lie more than 100 um from any ungated leaf, and by the placement
estimate their pins came out at 273 to 304 ps at SS, against 261 to 272 ps with the tree builder's own leaves. The
macros therefore stay on the net.

The macros are not clocked early. Their pins lie within the register window at both corners (table below), and hold
at the SRAM inputs is met by delay cells instead. Run r05 holds 15,932 hold cells from the tree, routing and
ECO stages. In r03 there were about 12,100, whose chains ended at about 7,900 pins, 1,842 of them macro inputs.

Insertion and skew
------------------

The figures come from the routed and filled database of run r09, with the parasitics of its sign-off run and no OCV
derate, one corner a session (``doc/reports/clock_SS.txt`` and ``clock_FF.txt``). Latency counts from the clk_mc
port. Clock gates are not counted as sinks, and the macro clock pins count in clk_mc.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS earliest / mean / latest (ps)
     - SS skew (ps)
     - FF earliest / mean / latest (ps)
     - FF skew (ps)
   * - clk_mc
     - 17,518
     - 249.8 / 268.7 / 290.1
     - 40.3
     - 161.1 / 171.5 / 186.5
     - 25.4
   * - clk_dfi
     - 1,776
     - 242.2 / 264.4 / 270.3
     - 28.1
     - 154.0 / 171.4 / 177.3
     - 23.3
   * - clk_cfg
     - 424
     - 260.7 / 263.1 / 264.8
     - 4.1
     - 166.9 / 169.4 / 171.3
     - 4.4
   * - clk_mc and clk_dfi
     - 19,294
     - 242.2 / 268.3 / 290.1
     - 47.9
     - 154.0 / 171.5 / 186.5
     - 32.5
   * - Macro clock pins (estimate)
     - 18
     - 253.8 / - / 280.7
     - 26.9
     - 165.0 / - / 185.4
     - 20.4

Every clock lies within the specification's insertion limits (350 ps for clk_mc, 420 ps for the divided clocks) and
its 80 ps skew window, and so do clk_mc and clk_dfi together. The common mean is about 268 ps at SS, below the 340 ps
of the specification's insertion budget (Clocks, Insertion budget), whose segments still describe divider registers
behind bypass muxes at the inner corner. With the divided clocks taken from gates on the root, no trunk to the inner
corner is needed, and clk_dfi sits 4 ps ahead of the clk_mc mean with no balancing of its own. The tree built to the
clock-path slew limit (run r08 onward) has about 5 ps more skew in clk_mc than the tree of r05 (34.8 ps).

Clock slew
----------

Sign-off reads clock slew at the typical corner only, and holds register clock pins there to 60 ps on ASAP7. The
tree is built and repaired at SS, so the constraints bound every clock path at SS by that bar scaled by the kit's
slow-to-typical slew ratio.

The ratio is measured in the kit's NLDM tables as the output transition at SS over that at TT, for equal input slew
and load. The table points taken are those with an input slew of 5 to 80 ps and a typical output transition of up to
100 ps, which is the range that a tree near the limit sees.

.. list-table::
   :header-rows: 1

   * - Cells (arc)
     - Points
     - Smallest
     - Median
     - Largest
   * - Clock buffers BUFx4f, BUFx6f, BUFx8, BUFx12f and BUFx16f, SLVT (A to Y)
     - 250
     - 1.24
     - 1.36
     - 1.48
   * - Clock gates ICGx1 to ICGx8DC, SLVT and LVT (CLK to GCLK)
     - 1,055
     - 1.33
     - 1.42
     - 1.55
   * - Root mux AO22x2, SLVT (A1 and B1 to Y)
     - 100
     - 1.36
     - 1.43
     - 1.49

The smallest ratio is the falling output of BUFx16f at its heavier loads. It is taken rather than a median, so that no
cell of the tree is allowed more at SS than the bar allows at TT: 60 ps times 1.24 gives 74.6 ps, rounded down to
74 ps. Both modes set ``set_max_transition -clock_path 74`` on all their clocks.

The ratio scales the slew that a cell drives. Where a long wire sets the slew, the corners lie closer together. At the
input of ``clkbuf_4_0__f__09623_``, at the end of 178 um of wire, r05 reads 64.9 ps at SS and 59.2 ps at TT (a ratio
of 1.10), so a buffer input can meet 74 ps at SS and still pass 60 ps at TT. At clock pins, which sign-off reads, the
same report run at TT gives at most 46.1 ps on registers and 48.5 ps on clock gates, against the 49 ps that sign-off
read.

Slew report
~~~~~~~~~~~

``make clock-slew`` runs ``scripts/clock_slew.tcl`` on the routed database and its SPEF, in a session for each corner
(SS and FF) and mode (func and shift), and writes ``build/reports/clock_slew_SS.txt`` and ``clock_slew_FF.txt``.
``make signoff`` runs it. The script walks the tree from the mode's clock ports through buffers, clock gates and the
root mux to every register and macro clock pin, reads the slew at each pin, and compares it with the limit that the
constraints hold. It fails where a pin is over the limit, where the constraints set no clock-path limit, where a
register or macro clock pin is not reached from a clock port, where the timer counts a clock pin that the walk missed,
or where a net of the tree has no parasitics. With ``DEF`` set in place of ``ODB`` it reads the DEF, so that it also
runs in OpenROAD.

The report reads the slew on the SPEF that it is given. laypnr's extraction counts no resistance through a via, so the
flow's SPEF of releases 1.0 to 3.1 reads less slew on a long clock wire than sign-off's parasitics, which count it:
on the first layout of 3.2 (run r33's database) the far load of a level-1 buffer read 73.9 ps at SS on the flow's
SPEF and 82.5 ps on sign-off's, where the report fails. Release 3.2's stages extract in OpenROAD with the kit's via
resistance (run r35), so its final SPEF counts the vias as sign-off's does.

The figures below come from the routed database of run r09 and its SPEF, read with the limit of 74 ps
(``doc/reports/clock_slew.txt``). Each corner and mode checked 21,893 pins: the clk_mc or clk_scan port, 1,776 pins
of clock buffers, 396 pins of 198 clock gates, 2 pins of the root mux, 19,700 register clock pins and 18 macro clock
pins.

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Worst slew (ps)
     - Pin
     - Limit (ps)
   * - SS, func
     - 69.2
     - ``clkbuf_leaf_1_u_staging__02842_/A``
     - 74
   * - SS, shift
     - 69.2
     - ``clkbuf_leaf_1_u_staging__02842_/A``
     - 74
   * - FF, func
     - 58.6
     - ``clkbuf_4_0_0__09623_/A``
     - 74
   * - FF, shift
     - 58.6
     - ``clkbuf_4_0_0__09623_/A``
     - 74

The margin at SS is 4.8 ps. The ten worst pins at SS (63.0 to 69.2 ps) are all inputs and outputs of clock buffers,
on the gated branches of the staging buffer and the compressed write buffer, and at one buffer input of the ungated
tree. Sign-off's own reading at TT gives 44.7 ps at register clock pins against its 60 ps.

The check is seen to fail on ``tests/cases/clock_slew_tight.sdc``, which reads the functional constraints and then
sets 40 ps:

.. code-block:: sh

   make clock-slew CLOCK_SLEW_MODES=func CLOCK_SLEW_SDC=tests/cases/clock_slew_tight.sdc REPORT_DIR=build/checks/tight

On r05, before the tree was built to the limit, it ended with 884 of 22,173 pins over the limit at SS, the worst listed first. A copy of the r05 database with
``clkbuf_3_0__f__09623_`` swapped from BUFx16f to BUFx2 also failed, with that buffer's output and its six loads at
227 to 233 ps. The constraints without a clock-path limit fail the check too.

What was not measured
---------------------

- Insertion and skew of release 1.0's tree in shift mode, where clk_scan passes the same root mux and every clock
  gate is held open by its test enable. Its slew is measured (above). From release 1.1 the clock report also runs in
  shift mode (``MODE=shift``), and reports clk_scan's insertion and skew at SS and FF on the ECO's database against
  the 80 ps skew of the functional domains. The specification sets no insertion target for clk_scan.
- Slew at tree pins other than register and gate clock pins at TT, which sign-off does not read and make signoff does
  not run.
- Insertion and skew with sign-off's own parasitics and derates. The clock report of the sign-off target reads them
  once a whole sign-off run has left them.
