r03: first routed database
==========================

The current RTL (68,121 cells after synthesis) went through the clock tree, routing, the ECO stage and finishing in the
310 um box. The tree, the timing repair at SS and FF in both modes and the hold buffers on the SRAM inputs brought the
design to 86,323 instances, without taps and fill, and 51.8% of the L.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own timing)
     - After the tree
     - After routing
     - Final
   * - Setup WNS at SS, func
     - +56.9 ps
     - +44.7 ps
     - +44.7 ps
   * - Hold WNS at FF, func
     - +5.2 ps
     - -3.3 ps
     - +8.1 ps
   * - Hold WNS at FF, shift
     - +5.2 ps
     - -3.3 ps
     - +8.1 ps
   * - Insertion clk_mc, clk_dfi, clk_cfg at SS (min, mean, max)
     - 274 / 287 / 297, 274 / 289 / 296, 286 / 288 / 291 ps
     -
     -

The ECO stage repaired the two hold misses that routing left. Global routing ended with one overflowed gcell edge, and
detailed routing left 9 violations, all on M4 at the pin edges of SRAM macros (8 spacing and 1 short at the corners of
``u_staging`` banks 2 and 3, ``u_cwb`` high, ``u_return_queue`` banks 0, 1 and 3 and ``u_reassembly`` banks 0 and 1).
The routes reach the pin at the macro's corner, so a wider keep-out in front of those pins is the next step.

The SLVT share is 4.5% of instances. A sign-off run on an earlier routed database of the same flow found three kinds of
miss that these figures do not show, and each stands in ``signoff/pending``: 23 input ports with no buffer before their
logic, hold misses of up to 52 ps at SS in ``shift`` from ``scan_in`` to the first flop of a chain and from ``rst_mc_n``
to its synchronizer, and the same 9 routing violations.
