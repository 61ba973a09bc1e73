Release 1.0
===========

Release 1.0 of ``lpc`` is commit ``37189ba``. It holds the frozen RTL of commit ``08850cb``, the flow that
takes it to GDS in the 300 x 300 um L outline, the sign-off configuration with the locked limits, and the hand-off
views that the flow builds from the final database. Run r09, ``make signoff`` on a clean checkout of
``75d2dc8``, passed every project report, and its sign-off run with ``--record`` ended SIGNOFF PASS and wrote the
record that ``37189ba`` adds. Run r10, ``make signoff`` on a clean checkout of ``37189ba`` under the release bars,
ended SIGNOFF PASS with 30 checks passed, lock, rebuilt, goals and record among them, and every project report
passed. Its figures equal r09's. ``signoff/pending`` is empty.

Contents
--------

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
-------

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
----------

``make signoff`` on a clean checkout rebuilds the release from the committed files and the installed tools, and ends
with the sign-off verdict and the project's reports. The flow runs synthesis and placement at 8 threads and the
later stages at 4, which the make variables fix, so a rebuild gives the same layout. r09 rebuilt the views byte for
byte equal to those committed from r08's layout. ``make views`` alone builds the hand-off views.

Open and estimated
------------------

- The SRAM and register-file views are typical only. Every slack at a macro pin, the macro clock arrivals, the
  macros' power and the drop that follows from it are estimates (Integration, Known limits).
- Insertion and skew in shift mode are not reported, and clock slew at TT is read only by sign-off at clock pins.
- Gate-level simulation runs the reset tests from sign-off's own start states, not from the bench's random start.
