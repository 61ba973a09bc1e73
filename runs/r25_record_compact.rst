r25: sign-off of lpc-compact with its record
============================================

The sign-off of ``lpc-compact`` with ``--record`` on 3.0's database at ``50e1e76`` (``make compact-signoff-run
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``), after the timing ECO of run r24's fix had split the reassembly leaf. It took
29 minutes at 8 jobs and ended in one pass:

::

   PASS  clocks       16 of 16 items passed, 1711 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS lpc-compact: 30 passed; not applicable: antenna, levels, faults, record

The record of ``lpc-compact`` in ``runs/signoff.csv`` holds its 17 figures. ``record`` is not applicable in a run that
writes it, and ``make signoff`` compares it from then on. ``doc/reports/signoff_r25.txt`` has the check lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (r20)
     - 3.0 (r25)
   * - Die area
     - 90,000 um2
     - 72,900 um2
   * - Setup at SS
     - +40.0 ps
     - +51.2 ps
   * - Hold at FF
     - +6.4 ps
     - +1.5 ps (estimate)
   * - Power at TT under the workload
     - 116.22 mW
     - 117.65 mW (estimate)
   * - Cell area
     - 14,401.6 um2
     - 14,607.7 um2
   * - Wire
     - 1,293,070 um
     - 1,461,387 um
   * - Register clock pins at TT
     - under 60 ps
     - 55.6 ps
   * - Drop, VDD and VSS
     - 0.74%, 1.34%
     - 1.07%, 1.69%

Frozen found no change of ports or pin order against 1.0's final layout, and rebuilt found ``views/3.0`` equal to the
built views. The worst hold path at FF runs from ``u_reassembly.port_data[170]`` to ``wd_in[170]`` of reassembly bank
2, a clk_dfi register into a clk_mc SRAM data pin, whose hold time comes from the macro's typical view. The timing
ECO repairs hold to 5 ps on the flow's own extraction and left 5.8 ps there, and sign-off read 4.3 ps less.

The project's reports on the same database, with r25's parasitics where they take them (``make compact-reports``,
``make compact-path-classes``), passed 15 of 15: clock reports at SS and FF in both modes (mean insertion 274.0 ps in
clk_mc, skew 56.6 ps), clock slew at SS and FF (22,145 pins, worst 71.9 ps at SS, macro clock pins at most 31.9 ps),
path groups, SLVT share (9.74%), the four-state reset checks of the RTL and of the final netlist, scan shift through
every chain, the floorplan check (65.7% of the L at the floorplan and 70.0% in the final DEF, the notch at the quarter),
read-back of the views, the drop estimate (0.90% and 1.15%) and the power breakdown (117.65 mW, equal to sign-off's).
The path classes give +46.9 ps as the worst setup at SS, 4.3 ps below sign-off's +51.2 ps.
