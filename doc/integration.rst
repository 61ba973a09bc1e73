Integration notes
=================

The die carries twelve copies of ``lpc``, one per DDR5 channel, each placed with its notch around the channel's
scheduler. These notes list what the chip must provide and what it gets.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make views``
     - Cells merged from the kit's GDS
   * - LEF abstract
     - ``make views``
     - The bounding box with the notch as an OVERLAP obstruction, pins on M4 to M7, power on M8 and M9
   * - Liberty, SS and FF
     - ``make views``
     - One timing view a corner, each written in a session with only that corner loaded
   * - Netlist and SPEF
     - ``make views``
     - From the routed database
   * - Constraints
     - ``constraints/``
     - One file for ``func`` and one for ``shift``

The Liberty views are written from constraints without a driving cell on the clock port, so that the chip's own clock
driver is not counted twice.

What the chip provides
----------------------

- ``clk_mc`` from the memory PLL at 1.1 GHz, at the middle of the south edge, with the chip's insertion to the pin
  known to the scheduler's clock plan. The block's own insertion to its sinks is about 340 ps.
- ``div_sync``, the same pulse that the scheduler's divider takes, pulsed at least once during the power-on reset (see
  the interface note, Resets).
- The three resets, asynchronous and active low, held for the minimum lengths of the interface note.
- Power on M9 at the bump landings assumed in the floorplan note. The block's static drop is judged from those bumps
  alone.
- ``test_mode`` static and ``scan_en`` from the tester, with ``clk_scan`` at 100 MHz.

Neighbour requirements
----------------------

- The scheduler keeps accesses to one address in order, forgets accepted reads on ``rst_dfi_n``, keeps its readies and
  ``sch_rd_valid`` low while ``rst_dfi_n`` is low, and returns flag 0 for an address that was never written. Its port
  registers sit on the notch edges, within the 730 ps budget of clk_dfi.
- The mesh stop may stall ``host_rdata_ready`` for any time, but must not make it depend on the block's request or
  write-flit readies.
- The configuration ring launches register requests on clk_cfg edges of the block, which it can check with
  ``reg_cfg_phase``, and holds a request until its acknowledge.
