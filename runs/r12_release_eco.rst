r12: release 1.1
================

``make signoff`` on a clean checkout of ``792f45a``, beside the lock folder, with the default flags
(``--release``). The target rebuilt release 1.0 to GDS and its views, synthesized the patched RTL, ran the ECO stage
and built 1.1's views, ran sign-off of ``lpc`` and ``lpc-eco`` side by side, and ran the project's reports on the
ECO's database. It took 81 minutes.

Both sign-off runs ended SIGNOFF PASS under the release bars, with the record compared:

::

   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lpc-eco: 31 passed; not applicable: antenna, levels, faults

``lpc``'s figures equal r09's. ``lpc-eco``'s equal r11's: setup +48.6 ps at SS and hold +7.4 ps at FF, both at macro
pins and so estimates, 142.5 mW, 1.24% and 1.59% of drop. The frozen check passed with 197 allowed clock-tree
changes (the 25 write data flops, two lockups and 170 spare flops) and no other. The goals read 1,747 cells added,
none removed, resized or moved, and 3,811 nets rerouted. The rebuilt check found the five views of ``views/1.1``
equal to the rebuilt ones.

All 13 report steps on the ECO's database passed. Against r09's 1.0 figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r09)
     - 1.1 (r12)
   * - Setup between flops at SS (path groups)
     - +44.6 ps
     - +44.4 ps
   * - clk_mc to clk_cfg setup at SS
     - +172.8 ps
     - +138.1 ps
   * - Insertion at SS, mean of clk_mc, clk_dfi, clk_cfg
     - 268.7, 264.4, 263.1 ps
     - 269.1, 264.7, 267.0 ps
   * - Skew at SS, clk_mc, clk_dfi, clk_cfg, clk_mc with clk_dfi
     - 40.3, 28.1, 4.1, 47.9 ps
     - 41.3, 28.1, 6.2, 48.9 ps
   * - clk_scan in shift mode, mean and skew at SS and FF
     - not reported
     - 266.9 and 48.9 ps; 170.2 and 33.0 ps
   * - Worst clock slew at SS and FF (limit 74 ps)
     - 69.2 and 58.6 ps
     - 70.1 and 58.6 ps
   * - SLVT share
     - 3.01%
     - 2.96%
   * - ``make ir``, VDD and VSS
     - 0.67% and 1.04%
     - 0.67% and 1.04%

The clk_mc to clk_cfg path lost 35 ps to the AO221 in front of the counter flops, against the 20 ps that the
flow's own timing had given. clk_cfg's insertion rose by 4 ps and its skew by 2 ps, since its leaves took up to four
of the new flops. The worst clock slew at SS, on a clk_mc leaf buffer of ``u_staging`` that the ECO did not touch,
rose by 0.9 ps with the rerouted wires around it.

Not run: sign-off of 1.0's project reports (``make signoff-1.0``), which r10 ran on the same 1.0 layout.
