r01: first placement of the full netlist
========================================

The first synthesis of the complete RTL gave 71,278 cells and 20,464 registers at ADDRESS_MATCH_DEPTH 48, 42% over
the 50,000 cells of the plan. The largest units are staging (15,850 cells), the compressor (13,500), the write buffer
(10,064), the decompressor (9,276) and the read sequencer (9,207). About 20,000 flops come from the widths of the plan
(pair registers, the directory, the write-buffer side data and the port skids), and each ASAP7 flop brings an inverter,
since it has only QN.

In the 290 um box the placed design took 58.4% of the L, above the 53% target before the clock tree and hold repair
had added anything. Setup at SS was met (WNS +50.2 ps, TNS 0), the worst path in the compressor's fit test. Hold read
-8.3 ps on ideal clocks, which the tree and hold repair settle later. A trial global route had no overflow.

Decision: set ADDRESS_MATCH_DEPTH to 32, the end of the accepted range nearest 50,000 cells, and grow the die until
the L is near 53% after hold repair. No function was cut to reach a size.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
   * - Cells
     - 71,278
   * - Setup WNS at SS
     - +50.2 ps
   * - Utilization of the L
     - 58.4%

Not run: clock tree, routing, sign-off.
