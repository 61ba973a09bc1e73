r11: release 1.1, ECO and record
================================

``make eco-signoff-run SIGNOFF_FLAGS=--record`` on a clean checkout of ``86180e1``, beside the lock folder. The
target rebuilt release 1.0 to its final database, synthesized the patched RTL (68,428 cells, 19,723 registers), ran
the ECO stage on 1.0's final database and wrote the views of 1.1, then ran sign-off of ``lpc-eco``. The whole target
took 81 minutes.

The run ended SIGNOFF FAIL on one check, ``rebuilt``: four of the five views committed in ``86180e1`` differed from
the rebuilt ones. ``make eco-release`` had written the FF Liberty and both SDC files from 1.0's database, because its
sub-make did not take the ECO's folders, and the SS Liberty from an earlier ECO layout. ``5e27e9c`` mends the target
and ``d2a6191`` commits the views again. Those equal the views that this run built, byte for byte. Every other
check passed (29), among them frozen, equiv, rtl, goals, routing, drc and lvs, and the run wrote the record of
``lpc-eco`` into ``runs/signoff.csv``.

The ECO stage's log (``build/lpc_eco/flow/eco.log``):

::

   clock loops: 8 nets, 56 V1 obstructions
   eco: 675 cells added, 352 counter D pins moved
   eco: chain 15 takes wdata_q bits 7 to 19 after u_regs.counter_q[9][19]$_SDFF_PP0_
   eco: chain 12 takes wdata_q bits 20 to 31 after u_regs.pending_q[9][1]$_SDFF_PP0_
   spares: clusters 85 (grid points moved onto rows 26, dropped 43)
   spares: existing cells 101628, none moved
   eco: 1747 cells added in all
   eco: 2591 nets to route, 965 of them only for overlap
   [INFO DRT-9905] check_wiring: 0 faults.
   [INFO DRT-9903] check_drc: 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r09)
     - 1.1 (r11)
   * - Setup WNS at SS (func)
     - +48.7 ps (estimate)
     - +48.6 ps (estimate)
   * - Hold WNS at FF
     - +7.3 ps (estimate)
     - +7.4 ps (estimate)
   * - Cells after synthesis
     - 68,098
     - 68,412 counted by sign-off (68,428 by synthesis)
   * - Placed cells, wire length
     - 93,279; 1.290 m
     - 95,010; 1.297 m
   * - Power at TT, drop VSS
     - 142.4 mW; 1.59%
     - 142.5 mW; 1.59%
   * - Frozen
     - -
     - 0 cells removed, resized or moved; 1,747 added; 3,811 nets rerouted
   * - Router's uncounted loops
     - 10
     - 0

Sign-off counts 3,811 rerouted nets where the ECO stage unrouted 2,591: the rest are neighbours whose wires the
router moved while it repaired around the new cells. Gate simulation ran the 1.1 bench on the resynthesized netlist
and the ECO's netlist (24 of 24), and mutants and coverage on the patched RTL passed (30 of 30, 20 of 20, 100% of
lines and branches).
