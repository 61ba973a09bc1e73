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

Sign-off on r03
---------------

The whole sign-off command ran on this database. Lock, size, structure, design, bench, coverage, mutants, gatesim,
equiv, rtl, placement, grid, macros, LVS, power, parasitics, slack (all 36 items, worst setup +55 ps, worst hold
+6.9 ps) and corners passed. Power read 142 mW with the workload's activity, 115 mW of it in the macros.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - crossings
     - open: stage 2 of each reset synchronizer feeds the ready hold, and the synchronized rst_dfi_n reaches SRAM
       enables
   * - electrical
     - failed: 11 input ports with no buffer before their logic
   * - ir
     - failed: 3.46% VDD, 4.35% VSS at ``u_read_seq.u_state1``
   * - routing
     - failed: 9 M4 markers at the SRAM stack seams (8 spacing, 1 short)
   * - exceptions
     - failed: two exceptions without a comment of their own, four that match no path
   * - record
     - error: no ``runs/signoff.csv`` yet

DRC, clocks, sdc, constrained and goals passed too. The run took 78 minutes at three jobs and ended SIGNOFF FAIL with
22 checks passed.

The power and ir figures come from a separate ``--only power,ir`` run, because the first run named the workload
without its seed.
