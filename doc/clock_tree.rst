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
placement of an earlier netlist we also built the tree with the macro pins disconnected, and hung each macro
afterwards on a new leaf buffer, fed from the register tree net whose arrival came closest to 20 ps ahead of the
register mean. The staging and write buffer macros lie more than 100 um from any ungated leaf, and by the placement
estimate their pins came out at 273 to 304 ps at SS, against 261 to 272 ps with the tree builder's own leaves. The
macros therefore stay on the net.

The macros are not clocked early. Their pins lie within the register window at both corners (table below), and hold
at the SRAM inputs is met by delay cells instead. Run r05 holds 15,932 hold cells from the tree, routing and
ECO stages. In r03 there were about 12,100, whose chains ended at about 7,900 pins, 1,842 of them macro inputs.

Insertion and skew
------------------

The figures come from the routed and filled database of run r05, with the parasitics of its sign-off run and no OCV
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
     - 17,519
     - 249.4 / 265.4 / 284.2
     - 34.8
     - 159.6 / 173.5 / 192.9
     - 33.4
   * - clk_dfi
     - 1,775
     - 246.0 / 260.1 / 268.1
     - 22.1
     - 158.9 / 170.8 / 179.0
     - 20.0
   * - clk_cfg
     - 424
     - 257.3 / 259.2 / 260.7
     - 3.4
     - 166.4 / 168.5 / 169.9
     - 3.5
   * - clk_mc and clk_dfi
     - 19,294
     - 246.0 / 264.9 / 284.2
     - 38.2
     - 158.9 / 173.2 / 192.9
     - 34.0
   * - Macro clock pins
     - 18
     - 258.5 / - / 284.2
     - 25.7
     - 168.3 / - / 192.9
     - 24.6

Every clock lies within the specification's insertion limits (350 ps for clk_mc, 420 ps for the divided clocks) and
its 80 ps skew window, and so do clk_mc and clk_dfi together. The common mean is about 265 ps at SS, below the 340 ps
of the specification's insertion budget (Clocks, Insertion budget), whose segments still describe divider registers
behind bypass muxes at the inner corner. With the divided clocks taken from gates on the root, no trunk to the inner
corner is needed, and clk_dfi sits 5 ps ahead of the clk_mc mean with no balancing of its own.

What was not measured
---------------------

- Clock slew, which the SDC does not limit, by a report of our own. Sign-off's ``clocks`` check read at most 49 ps at
  the typical corner in run r05, against its 60 ps on ASAP7.
- The tree in shift mode, where clk_scan passes the same root mux and every clock gate is held open by its test
  enable.
- Insertion and skew with sign-off's own parasitics and derates. The clock report of the sign-off target reads them
  once a whole sign-off run has left them.
