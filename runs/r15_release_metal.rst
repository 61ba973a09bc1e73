r15: release 1.2, one pass
==========================

``make signoff`` on a clean checkout of ``8b18ea0``, beside the lock folder, with the default flags (``--release``)
and an empty build folder. ``8b18ea0`` holds the same RTL and bench patches, ECO scripts, sign-off configurations and
released views as ``570b1c5``, on which r14 ran. It adds the patch reports to ``make metal-reports`` and makes
``make signoff`` run at most two sign-off runs at once (``c13f0d8``). The target took 140 minutes in one pass and
ended with status 0.

It rebuilt release 1.0 to GDS and its views and ran 1.1's ECO and views. It checked 1.1's placement against
``eco/1.2/release_1.1.digest`` (992,557 components match), synthesized 1.2's patched RTL, and ran the metal ECO and
1.2's views. Each ``rebuilt`` check found the committed views of its release equal to the rebuilt ones. Sign-off then
ran ``lpc`` and ``lpc-eco`` side by side, and ``lpc-metal`` once ``lpc`` had ended. Sampled every 30 s over the
last 40 minutes of the pair, the machine's available memory never fell below 3 GB of 47. Every run compared its figures with its record in
``runs/signoff.csv`` (r09, r11 and r13) and passed:

::

   SIGNOFF PASS lpc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lpc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS lpc-metal: 31 passed; not applicable: antenna, levels, faults

For ``lpc-metal``:

- ``frozen``: 17 of 17 items passed. Ports, pins, pin order, outline, clock tree (the one listed sink,
  ``spare_5_1_flop_1``), the base layers, and every layer from V5 to Pad show no change.
- ``goals``: no cell added, removed, resized or moved, and 128 nets rerouted of at most 132.
- Figures equal to r13's and r14's:
  - setup +48.6 ps at SS and hold +7.4 ps at FF, both at macro pins and so estimates;
  - 142.5 mW;
  - 1.59% of drop on the worse rail.
- ``lpc``'s and ``lpc-eco``'s figures equal r12's and r14's.

The project's reports then passed: 13 of 13 on 1.1's database (``make eco-reports``) and 17 of 17 on 1.2's (``make
metal-reports``). The 17 are the clock reports at SS and FF in both modes, with ``spare_5_1_flop_1`` named on
``clknet_leaf_5__09625_``, the clock slew report, the path-group table, the SLVT share, the four-state reset check,
the scan shift through all 16 chains, the floorplan check, the read-back of the 1.2 views (8 of 8), ``make ir``, the
patch reports at SS and FF, the digest and the mask list. The clock, slew and path-group figures equal r14's. The
masks to remake are again V1, M2, V2, M3, V3, M4, V4 and M5, with no base layer and none of V5 to M9 changed.

The patch reports were run here for the first time under ``make signoff``. They read the SPEF of ``lpc-metal``'s
sign-off run at each corner, over the 128 nets of the patch in functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Worst setup slack through the patch
     - +2,610.2 ps, reset flop to the sticky flop's D
     - +3,045.5 ps, same path
   * - Worst hold slack through the patch
     - +57.8 ps, the shift path from ``counter_q[0][2]`` to ``counter_q[0][1]``
     - +24.5 ps, same path
   * - Largest slew on a patch pin (limit 320 ps)
     - 235.0 ps at ``spare_10_0_oai21/A2``
     - 123.4 ps, same pin
   * - Largest load on a patch net
     - 62.84 fF on ``net12709``
     - 70.29 fF, same net

The figures that came before, from the flow's own extraction in the working tree of ``02dcc08``, were within 25 ps of
these: +2,578.2 and +3,027.0 ps of setup, +58.3 and +24.9 ps of hold, 253.2 and 134.7 ps of slew.

Excerpts: ``doc/reports/signoff_r15.txt``, ``doc/reports/patch_1.2.txt``. CI (``.ci/run`` on a clean checkout of
``8b18ea0`` with an empty HOME, beside the first 20 minutes of this run) passed in 11 min 18 s.
