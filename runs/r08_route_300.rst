r08: release candidate in the 300 um outline
============================================

The flow of r06 with the clock-path slew limit in the constraints and the tree built to it (r07). Synthesis and
placement ran at 8 threads and the stages after placement at 4, the thread counts of ``make``, so that a clean
checkout rebuilds the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - Source
   * - Setup WNS at SS, func
     - +34.8 ps
     - Path-group table, own extraction
   * - Hold WNS at FF
     - +8.4 ps
     - Path-group table, own extraction
   * - Worst clock slew at SS and FF
     - 69.2 ps and 58.6 ps against 74 ps, 21,893 pins in each mode
     - Clock slew report
   * - Insertion at SS, clk_mc, clk_dfi, clk_cfg (mean)
     - 273.5, 267.0, 267.1 ps
     - Clock report at SS
   * - Skew at SS, clk_mc, clk_dfi, clk_cfg, across clk_mc and clk_dfi
     - 43.1, 28.7, 4.8, 52.3 ps
     - Clock report at SS
   * - Utilization of the L, floorplan and final
     - 53.0% and 56.1%
     - Floorplan check
   * - SLVT share
     - 3.01%
     - ``scripts/slvt_share.py``
   * - Instances without fill and taps
     - 93,279
     - Final DEF

Global routing ended with no overflow after seven extra passes, and detailed routing with no violation. The hand-off
views built from this database read back within 0.4 ps of flat timing. The worst hold of the path-group table lies
between registers. The flow's own worst hold at FF (+7.5 ps) lies at an SRAM data input of a staging bank, whose view
is typical only, so that figure is an estimate.
