r19: first routed run of release 2.1 with the macro clock gates
===============================================================

The grade's sources with ``grade/4800_lp/lpc_macro_gates.patch`` on top, built from synthesis to GDS and views by
the grade's rules (``make lp-place``, then ``make lp-views``), with the clock-tree script's rules for macro gates in
(``flow/cts.tcl`` as committed in ``642611e``). Synthesis, floorplan and placement took 41 s, the tree, routing,
timing ECO, finish and views 8 min 24 s, at the flow's thread counts. Synthesis gave 68,259 cells, 19,724 of them
registers. Before the layout, the bench of ``lpc-4800-lp`` (``make lp-bench``) passed its twelve runs on the patched
RTL: four cycles a pair each way, write latency 7, second fetch 2, as in 2.0.

The tree's step moved the 18 macro gates beside their pins and buffered each gated net with a BUFx6f:

::

   moved macro clock gate u_staging.u_bank0.u_clock_gate.u_icg beside u_staging.u_bank0.u_macro/clk
   buffered gated clock net u_cwb.u_bank_hi._001_ with BUFx6f_ASAP7_75t_SL

Power came from the sign-off command's power check alone (``signoff run signoff/lpc_4800_lp.toml --only power``),
which simulated the workload on the final netlist and read the typical parasitics: ``power_mw=116.22``, against
156.05 mW for 2.0 in r18. The power breakdown on the same activity file and parasitics gives the same total to
0.01 mW and puts the saving on the macro clock pins (58.13 to 18.76 mW). Release 2.1 note, Where the power goes, has
the table.

Timing after the flow's own extraction, by the final report and the path classes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (r19)
     - 2.0 (same flow report)
   * - Setup WNS at SS, func
     - +39.1 ps
     - +54.9 ps (sign-off, r18)
   * - Hold WNS at FF
     - +8.0 ps
     - +6.5 ps (sign-off, r18)
   * - Macro gate enables, setup at SS placed and routed
     - +108.0, +49.3 ps
     - no macro gates
   * - To SRAM and register-file inputs, setup at SS routed; hold at FF routed
     - +53.1, +9.2 ps
     - +67.0 ps (r18, sign-off's parasitics); +6.5 ps
   * - Insertion clk_mc at SS, mean (latest)
     - 270.1 ps (291.4)
     - 269.0 ps (285.7)
   * - Skew at SS, clk_mc and across clk_mc and clk_dfi
     - 40.5 and 41.6 ps
     - 33.8 and 33.8 ps
   * - Worst macro clock pin slew at SS
     - 31.7 ps
     - (not listed in 2.0's report)

The project's reports on this database (``make lp-reports`` as it stood before the power breakdown joined it) passed
14 of 14: the clock reports at SS and FF in both modes, clock slew at SS and FF in both modes (21,903 pins, none over
74 ps), path groups, SLVT share (6.89%), the reset check, scan shift, floorplan, view read-back, drop estimate and the
reset check of the final netlist. The spare clusters are 2.0's: 94 clusters, reach 20.0 um.

Setup at SS is non-negative and the breakdown gives 116.22 mW, so 2.1's RTL is frozen at ``642611e``. The run is the
source of ``views/2.1`` and ``doc/layout_2.1.png``.

Not run here: the whole sign-off of ``lpc-4800-lp`` (run r20) and the second mutant draw.
