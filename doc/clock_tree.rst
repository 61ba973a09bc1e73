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
at the SRAM inputs is met by delay cells instead. The last run added about 12,100 hold cells over the tree, routing
and ECO stages. Their chains end at about 7,900 pins, 1,842 of them macro inputs.

Insertion and skew
------------------

The figures come from the routed and filled database of the last run, with the flow's own extraction and no OCV
derate, one corner a session. Latency counts from the clk_mc port. Clock gates are not counted as sinks, and the
macro clock pins count in clk_mc.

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
     - 262.1 / 276.3 / 301.8
     - 39.7
     - 168.6 / 181.8 / 200.9
     - 32.3
   * - clk_dfi
     - 1,774
     - 253.5 / 268.8 / 277.3
     - 23.8
     - 167.7 / 176.9 / 186.2
     - 18.5
   * - clk_cfg
     - 423
     - 276.3 / 279.7 / 282.6
     - 6.2
     - 180.9 / 184.5 / 187.3
     - 6.4
   * - clk_mc and clk_dfi
     - 19,292
     - 253.5 / 275.6 / 301.8
     - 48.3
     - 167.7 / 181.4 / 200.9
     - 33.3
   * - Macro clock pins
     - 18
     - 265.4 / - / 298.7
     - 33.3
     - 176.9 / - / 196.4
     - 19.5

Every clock lies within the specification's insertion limits (350 ps for clk_mc, 420 ps for the divided clocks) and
its 80 ps skew window, and so do clk_mc and clk_dfi together. The common mean is about 276 ps at SS, below the 340 ps
of the specification's insertion budget (Clocks, Insertion budget), whose segments still describe divider registers
behind bypass muxes at the inner corner. With the divided clocks taken from gates on the root, no trunk to the inner
corner is needed, and clk_dfi sits 8 ps ahead of the clk_mc mean with no balancing of its own.

What was not measured
---------------------

- Clock slew at the typical corner, which sign-off limits to 60 ps on ASAP7. The tree builder aims at 33 ps at the
  registers at SS, and reported at most 40 ps after the build.
- The tree in shift mode, where clk_scan passes the same root mux and every clock gate is held open by its test
  enable.
- Insertion and skew with sign-off's own parasitics and derates. The clock report of the sign-off target reads them
  once a whole sign-off run has left them.
