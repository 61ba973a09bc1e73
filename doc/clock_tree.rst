Clock tree
==========

The block has one clock tree. ``clk_mc`` enters at the middle of the south edge and passes the root mux
(``u_clocking.u_root_mux``), which selects ``clk_scan`` in test mode. clk_dfi and clk_cfg are the root clock with all
but one pulse in two or four gated off, by the clock gates ``u_clocking.u_dfi_gate`` and ``u_clocking.u_cfg_gate``.
Both divided clocks are therefore gated branches of the clk_mc tree, like the 196 functional clock gates, and the tree
builder balances every branch against the others. No branch is padded.

The tree is built by ``flow/cts.tcl`` from the placed database. Routing, the timing ECO and fill follow in
``flow/route.tcl``, ``flow/eco.tcl`` and ``flow/finish.tcl``.

Structure
---------

- The tree is built at the slow corner with wires estimated on M5 (19 ohm/um) rather than at the platform's mean
  for clock wires (51 ohm/um), because every net above the leaves is routed on M5 to M7.
- Clock buffers are SLVT, BUFx4f to BUFx16f. The last build placed 1,064 of them in 9 to 11 levels, with 893 leaf
  buffers that drive at most 64 pins each. Leaf nets route on the signal layers.
- Clock nets get no non-default rule and route at the default width and spacing.
- The tree builder leaves a clock gate that drives ten registers or fewer with no buffer, and sign-off wants every
  clock pin reached through a built tree. Such a gate gets one clock buffer before the build, kept through it, so that the
  branch is balanced with the buffer in place. In the current netlist this is ``u_staging.u_slot_gate`` (6
  registers). The script stops if a gate still drives registers directly after the build.
- ``scan_en`` keeps the buffer tree that placement gave it. Functional mode holds scan_en by case analysis, so no
  repair looks at its net, and the script stops if the port drives more than 16 scan enables itself.

Macro clock pins
----------------

The 18 clock pins of the 16 macros stay on the clock net while the tree is built. The tree builder gives each pin a
leaf buffer of its own, fed from a net of the ungated register tree, and balances it with the registers. On the
placement of an earlier netlist we also built the tree with the macro pins disconnected, and hung each macro
afterwards on a new leaf buffer, fed from the register tree net whose arrival came closest to 20 ps ahead of the
register mean. The staging and write buffer macros lie more
than 100 um from any ungated leaf, and their pins came out at 273 to 304 ps at SS against 261 to 272 ps with the
tree builder's own leaves. The macros therefore stay on the net.

The macros are not clocked early. Their pins lie within the register window at both corners (table below), and hold
at the SRAM inputs is met by delay cells instead. The last run added about 7,800 hold cells after the tree, 6,500 on
global routes and 700 in the ECO, most of them on the 3,980 SRAM inputs.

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
     - 263.0 / 277.4 / 296.4
     - 33.4
     - 166.9 / 183.2 / 199.3
     - 32.3
   * - clk_dfi
     - 1,774
     - 257.9 / 266.5 / 274.5
     - 16.7
     - 162.3 / 174.2 / 183.8
     - 21.5
   * - clk_cfg
     - 423
     - 267.4 / 270.1 / 273.3
     - 6.0
     - 169.0 / 171.3 / 173.7
     - 4.7
   * - clk_mc and clk_dfi
     - 19,292
     - 257.9 / 276.4 / 296.4
     - 38.5
     - 162.3 / 182.4 / 199.3
     - 37.0
   * - Macro clock pins
     - 18
     - 266.4 / - / 295.5
     - 29.1
     - 175.5 / - / 199.0
     - 23.5

Every clock lies within the specification's insertion limits (350 ps for clk_mc, 420 ps for the divided clocks) and
its 80 ps skew window, and so do clk_mc and clk_dfi together. The common mean is about 277 ps at SS, below the 340 ps
of the specification's insertion budget (Clocks, Insertion budget), whose segments still describe divider registers
behind bypass muxes at the inner corner. With the divided clocks taken from gates on the root, no trunk to the inner
corner is needed, and clk_dfi sits 11 ps ahead of the clk_mc mean with no balancing of its own.

What was not measured
---------------------

- Clock slew at the typical corner, which sign-off limits to 60 ps on ASAP7. The tree builder aims at 33 ps at the
  registers at SS, and reported at most 39 ps after the build.
- The tree in shift mode, where clk_scan passes the same root mux and every clock gate is held open by its test
  enable.
- Insertion and skew with sign-off's own parasitics and derates. The clock report of the sign-off target reads them
  once a whole sign-off run has left them.
