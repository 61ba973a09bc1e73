r17: first sign-off of the DDR5-4800 grade
==========================================

The routed layout of r16 (``make grade-layout`` and ``make grade-release`` on ``058591d``), signed off with
``make grade-signoff-run SIGNOFF_FLAGS=--record``, which writes the record of ``lpc-4800`` in ``runs/signoff.csv``. The
run took 56 minutes beside CI and ended:

::

   SIGNOFF FAIL lpc-4800 (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

Every other check passed, frozen among them (no change of ports, pins, pin order or outline against 1.0's final
layout) and rebuilt (``views/2.0`` equal to the built views). The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
   * - Setup at SS, func
     - +54.9 ps, ``u_host_if.u_request.count[1]`` to the enable of ``u_staging.u_miss_gate``
   * - Hold at FF, func and shift
     - +6.5 ps at an SRAM data input of ``u_reassembly.g_bank[1]`` (estimate); +24.6 ps at SS between scan flops
   * - Port skew at SS, clk_mc, clk_dfi, clk_cfg
     - 15.2, 11.0, 1.6 ps
   * - Static IR drop
     - 1.37% VDD, 1.75% VSS with 4.4 and 1.1 mW on the macros (estimate)
   * - Power
     - 156.1 mW with the workload's activity at TT (estimate)
   * - Coverage, mutants
     - 779 of 779 lines, 394 of 394 branches; 30 of 30 and 20 of 20 in control logic
   * - Bench goals
     - 4.0 and 4.0 cycles a pair, write latency 7, second fetch 2

The failure:

::

   fail slew/func/SS: 4 pins over; worst u_clocking.u_mc_reset_bypass.u_ao/B2 0.3252 ns (at most 0.32),
        u_clocking.u_mc_hold_bypass.u_ao/B2 0.3251 ns (at most 0.32)

Each reset and hold bypass of ``u_clocking`` inverts test_mode in its own cell, and synthesis kept one of the six
inverters, ``u_clocking.u_cfg_hold_bypass.u_inv`` (``INVx1``), to drive all six ``B2`` pins. In 2.0 it sits at
(148, 17) um beside the clk_cfg bypasses, and the clk_mc and clk_dfi bypasses lie 105 um north of it, so the net
carries 22 fF of wire. test_mode is held by case analysis in both modes, so the timer gives the net no slew (53 ps in
the flow's report) and neither repair saw it. With test_mode left free the flow's own extraction reads 330 ps. In 1.x
the same net was shorter and stayed under the limit.

The fix is a step of the grade's timing ECO (``grade/4800/flow/eco.tcl``): the nets behind test_mode are checked with
test_mode left free in functional mode, and repaired so, before the ordinary repair. On r16's routed database it found
12 slew and load misses, resized 6 cells, and left the flow's setup (+45.7 ps) and hold (+7.6 ps) as they were. It
runs in ``make signoff`` from ``d97051b`` on, and run r18 signs off the result.
