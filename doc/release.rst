Releases
========

Release 1.1
-----------

Release 1.1 of ``lpc`` is commit ``792f45a``. It is release 1.0 with one change of the register port: the eleven
event counters saturate at 0xFFFF_FFFF and are loaded by a write to their address, and ID reads 0x4C50_0220
(Interface, Register port). The change was made as a functional ECO on 1.0's routed database (Release 1.1: counter
ECO), with 1,020 spare cells for later metal-only changes, and the router's ten uncounted M1 loops on clk_mc leaf
nets were removed in the same round. ``rtl/`` and ``tb/`` are 1.0's; the RTL and bench changes are the patches in
``eco/``.

Run r11, the sign-off of ``lpc-eco`` with ``--record`` on a clean checkout of ``86180e1``, wrote the record of
``lpc-eco``. Its only failed check was ``rebuilt``, on views that ``d2a6191`` replaced with the ones that r11 built.
Run r12, ``make signoff`` on a clean checkout of ``792f45a`` under the release bars, ended SIGNOFF PASS for ``lpc``
(30 checks) and for ``lpc-eco`` (31 checks, frozen, rebuilt, goals and record among them), and every project report
on the ECO's database passed (13 of 13). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL and bench change
     - ``eco/lpc_regs.patch``, ``eco/lpc_tb.patch``, ``eco/design.json``
     - Applied by ``make eco-src`` to a copy in ``build/lpc_eco/src``
   * - ECO
     - ``flow/eco_counters.tcl``, ``flow/eco_clock_loops.tcl``, ``flow/spares.tcl``, ``scripts/eco_overlaps.py``
     - Runs on 1.0's final database
   * - Sign-off configuration
     - ``signoff/lpc_eco.toml``
     - The locked limits of ``lpc``, a frozen table against 1.0's final layout, goals on the change's size
   * - Released views
     - ``views/1.1/lpc.lef``, ``lpc_ss.lib``, ``lpc_ff.lib``, ``lpc.sdc``, ``lpc_shift.sdc``
     - Written by ``make eco-release``; ``lpc-eco``'s ``rebuilt`` check holds them equal to the rebuilt views
   * - Views built, not committed
     - ``build/lpc_eco/views/lpc.gds``, ``lpc.v``, ``lpc.spef``
     - GDS, netlist without fill and taps, SPEF of the ECO's layout
   * - Reports
     - ``doc/reports/clock_SS_1.1.txt``, ``clock_FF_1.1.txt``, ``clock_shift_1.1.txt``, ``clock_slew_1.1.txt``,
       ``path_groups_1.1.txt``, ``signoff_r12.txt``
     - Excerpts of r12

The README gives 1.1's targets table. 1.0's views, record and make targets stay as they were, and ``make
signoff-1.0`` repeats release 1.0's run.

Release 1.0
-----------

Release 1.0 of ``lpc`` is commit ``37189ba``. It holds the frozen RTL of commit ``08850cb``, the flow that
takes it to GDS in the 300 x 300 um L outline, the sign-off configuration with the locked limits, and the hand-off
views that the flow builds from the final database. Run r09, ``make signoff`` on a clean checkout of
``75d2dc8``, passed every project report, and its sign-off run with ``--record`` ended SIGNOFF PASS and wrote the
record that ``37189ba`` adds. Run r10, ``make signoff`` on a clean checkout of ``37189ba`` under the release bars,
ended SIGNOFF PASS with 30 checks passed, lock, rebuilt, goals and record among them, and every project report
passed. Its figures equal r09's. ``signoff/pending`` is empty.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
     - Note
   * - RTL and testbench
     - ``rtl/``, ``tb/``, ``design.json``
     - RTL unchanged since the freeze at ``08850cb``
   * - Constraints
     - ``constraints/lpc_func.sdc``, ``constraints/lpc_shift.sdc``
     - Functional and scan shift modes
   * - Flow
     - ``flow/``, ``scripts/``, ``tools/``, ``Makefile``
     - Synthesis, scan, floorplan, grid, placement, tree, routing, ECO, fill, GDS and views
   * - Released views
     - ``views/lpc.lef``, ``views/lpc_ss.lib``, ``views/lpc_ff.lib``, ``views/lpc.sdc``, ``views/lpc_shift.sdc``
     - Written by ``make views``; sign-off's ``rebuilt`` check holds them equal to the views that the run rebuilds
   * - Views built, not committed
     - ``build/views/lpc.gds``, ``lpc.v``, ``lpc.spef``
     - GDS merged with the kit's cells and fill, top cell ``lpc``; netlist without fill and taps; SPEF of the final
       layout
   * - Reports
     - ``doc/reports/clock_SS.txt``, ``clock_FF.txt``, ``clock_slew.txt``, ``path_groups.txt``,
       ``signoff_r09.txt``, ``signoff_r10.txt``
     - Excerpts of r09 and r10
   * - Notes
     - ``doc/integration.rst``
     - Outline, pins, clocks, resets, budgets, scan, power and known limits for chip integration

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - Setup WNS at SS, func
     - +48.7 ps, at a register-file input (estimate); +44.6 ps between flops
   * - Hold WNS at FF
     - +7.3 ps, at an SRAM data input (estimate)
   * - Insertion at SS, clk_mc, clk_dfi, clk_cfg (mean)
     - 268.7, 264.4 and 263.1 ps
   * - Skew at SS within clk_mc, clk_dfi, clk_cfg, and across clk_mc and clk_dfi
     - 40.3, 28.1, 4.1 and 47.9 ps
   * - Worst clock slew, SS and FF
     - 69.2 and 58.6 ps against 74 ps
   * - Static drop, VDD and VSS
     - 1.24% and 1.59% (estimate)
   * - Power at TT with the workload
     - 142.4 mW, 114.8 mW of it in the macros (estimate)
   * - Cells after synthesis, instances at the end without fill and taps
     - 68,098, and 93,263 standard cells beside the 16 macros
   * - Utilization of the L, floorplan and end
     - 53.0% and 56.1%

Rebuilding
~~~~~~~~~~

``make signoff`` on a clean checkout rebuilds the release from the committed files and the installed tools, and ends
with the sign-off verdict and the project's reports. The flow runs synthesis and placement at 8 threads and the
later stages at 4, which the make variables fix, so a rebuild gives the same layout. r09 rebuilt the views byte for
byte equal to those committed from r08's layout. ``make views`` alone builds the hand-off views.

Open and estimated
~~~~~~~~~~~~~~~~~~

- The SRAM and register-file views are typical only. Every slack at a macro pin, the macro clock arrivals, the
  macros' power and the drop that follows from it are estimates (Integration, Known limits).
- Insertion and skew in shift mode were not reported for 1.0; release 1.1's reports give them. Clock slew at TT is
  read only by sign-off at clock pins.
- Gate-level simulation runs the reset tests from sign-off's own start states, not from the bench's random start.
