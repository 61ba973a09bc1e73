r04: fixes for the misses of r03
================================

Each miss of the r03 sign-off run was traced to its cause, and every fix went into one run: a reset register after
each synchronizer (RTL of commit ``3a9e3c3``), and a gap between stacked SRAMs, a buffer at every switching port, a
denser grid and a slew repair after the ECO's hold repair (flow of ``d04cc89``). Only the checks that r03 had missed
and that run in minutes were repeated on it, ``crossings``, ``power`` and ``ir``.

Causes
------

- crossings: the ready hold was ``~&stage[2:1]``, so stage 2 of each synchronizer fed logic. The hold now follows
  stage 3 and a reset register behind it, which drives the domain, so every reset event is one domain edge later.
- electrical port_buffers: nothing in the flow buffered the ports. The ports that had a buffer had it from repair.
- routing: abutted stacks put the lowest pin of the upper SRAM 48 nm above the lower macro.
- ir: the VSS pads covered one M9 strap each and the drop collected at the inner-corner regfile, whose M4 stripes met
  one or two M5 straps a net. An estimate on the r03 layout, with sign-off's power of each instance and the same sheet
  and via resistances, read 4.4% and 4.9% for the r03 grid, 2.4% and 2.6% with M8 and M9 at 2.0 um every 8 um and
  M5 every 1.08 um over the macros, and 1.3% and 1.6% with M7 every 10.8 um as well.
- exceptions: the reasons were added to the SDC while r03's sign-off run was reading it, so the check looked for
  exceptions at lines that had moved. No change was needed beyond the comments.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own timing)
     - After the tree
     - After routing
     - Final
   * - Setup WNS at SS, func
     - +45.7 ps
     - +52.8 ps
     - +52.8 ps
   * - Hold WNS at FF, func and shift
     - +5.3 ps
     - -11.7 ps
     - +2.4 ps, then +5.0 ps
   * - Max slew violations
     - 0
     - 0
     - 1, then 0

Routing left no violation. The ECO's hold repair at a 2 ps margin left one hold buffer at 360 ps of slew against
320 ps. The ECO now repairs slew and load again after hold, at a 5 ps margin, and that gave the second final figures.

Sign-off checks on r04
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r03
     - r04
   * - crossings
     - stage 2 feeds 395 registers besides stage 3
     - the raw rst_dfi_n reaches 181 clk_dfi registers and a clock-gate enable
   * - power
     - 142 mW
     - 143 mW
   * - ir
     - 3.46% VDD, 4.35% VSS
     - 1.17% VDD at ``u_read_seq.u_state1``, 1.85% VSS at a leaf clock buffer by the north edge

The new crossings failure came from synthesis. It had folded the test bypass of rst_dfi_n into an OA222 with a
consensus term, ``(~test_mode | rst) & (test_mode | s) & (rst | s)``, which with test_mode at 0 is ``s`` but still
carries the port structurally. Each reset and hold bypass is now a mux cell of its own (``lpc_test_bypass``, commit
``08850cb``), and the check then passed on the next layout (run r05).
