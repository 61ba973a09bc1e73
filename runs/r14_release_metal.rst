r14: release 1.2
================

``make signoff`` on a clean checkout of ``570b1c5``, beside the lock folder, with the default flags (``--release``).
The target rebuilt release 1.0 to GDS and its views, ran 1.1's ECO and views, checked 1.1's placement against
``eco/1.2/release_1.1.digest``, synthesized 1.2's patched RTL, ran the metal ECO and built 1.2's views, all of which
the ``rebuilt`` checks found equal to the committed views. It then started the sign-off runs of ``lpc``, ``lpc-eco``
and ``lpc-metal`` side by side, and ran the project's reports on the databases of 1.1 and 1.2. It took 87 minutes.

About 20 minutes into sign-off the machine ran out of memory. Each sign-off run held 10 to 13 GB besides its timing
sessions, and the kernel killed the runs of ``lpc-eco`` and ``lpc-metal``, so the target ended with its sign-off
step failed. ``lpc``'s run went on and ended:

::

   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, antenna, levels, faults

Both killed runs were started again in the same checkout with ``make -j 2 eco-signoff-run metal-signoff-run``, two at
a time, which found every input up to date and ran sign-off alone (65 minutes). ``c13f0d8`` makes ``make signoff``
run at most two sign-off runs at once. They ended:

::

   SIGNOFF PASS lpc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-metal: 31 passed; not applicable: antenna, levels, faults

``lpc-metal``'s figures equal r13's, with the record compared: setup +48.6 ps at SS and hold +7.4 ps at FF, both at
macro pins and so estimates, 142.5 mW, 1.24% and 1.59% of drop. Frozen passed with the one listed clock-tree change
(``spare_5_1_flop_1``) and no change on the base layers or V5 to Pad. The goals read no cell added, removed, resized
or moved, and 128 nets rerouted of at most 132. ``lpc-eco``'s figures equal r11's and r12's, and its frozen check
passed with the 25 write data flops named one by one

The project's reports of the first pass did not depend on the killed runs and all passed: 13 of 13 on 1.1's
database and 15 of 15 on 1.2's. On 1.2's database, against 1.1's figures of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup between flops at SS (path groups)
     - +44.4 ps
     - +44.4 ps
   * - clk_mc to clk_cfg setup at SS
     - +138.1 ps
     - +136.7 ps
   * - Insertion at SS, mean of clk_mc, clk_dfi, clk_cfg
     - 269.1, 264.7, 267.0 ps
     - 269.1, 264.7, 267.8 ps
   * - Skew at SS, clk_mc, clk_dfi, clk_cfg, clk_mc with clk_dfi
     - 41.3, 28.1, 6.2, 48.9 ps
     - 41.3, 28.1, 10.1, 48.9 ps
   * - clk_cfg sinks
     - 450
     - 451, the last ``spare_5_1_flop_1`` at 274.1 ps on ``clknet_leaf_5__09625_``
   * - Scan chains, shift simulation
     - 1,231 to 1,244 flops, 16 of 16
     - 1,231 to 1,245 flops, 16 of 16
   * - Digest of 1.1's placement
     - -
     - 992,557 components match
   * - Masks that differ from 1.1
     - -
     - V1, M2, V2, M3, V3, M4, V4, M5; no base layer, none of V5 to M9

The clk_mc to clk_cfg path lost 1.4 ps because the patch loads the QN nets of counter_q[2:0], which also feed the
saturation carry. The new sink's arrival is the latest of clk_cfg, 6.3 ps over the mean, from its 33 um wire to the
leaf that holds no wire above M5.

Not run here: the patch reports, which joined ``make metal-reports`` after ``570b1c5`` (Release 1.2 note, Figures).
