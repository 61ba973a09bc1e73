Scan
====

Every register of ``lpc`` is a scan flop on one of 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Synthesis maps the
registers to DFFHQN cells. The layout flow swaps them for SDFH scan flops after the floorplan
(``flow/scan_swap.tcl``) and stitches the chains by location after the first global placement
(``flow/scan_stitch.tcl``). Both are the project's own database scripts, because the layout tools' scan insertion adds no
lockup latches and does not handle ASAP7's scan flops. The SRAM macros are on no chain.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``test_mode``
     - input
     - Static 1 in test. The root mux selects ``clk_scan`` and the divider gates pass every root pulse to clk_dfi and
       clk_cfg, so every register runs on ``clk_scan``
   * - ``scan_en``
     - input
     - 1 shifts, 0 captures. It also holds every clock gate open through its test enable
   * - ``clk_scan``
     - input
     - 100 MHz shift and capture clock
   * - ``scan_in[15:0]``
     - input
     - Head of chain k
   * - ``scan_out[15:0]``
     - output
     - Tail of chain k, through a BUFx2 placed at the pin

The RTL declares the scan ports and ties ``scan_out`` low. The stitch step disconnects that driver, removes the cells
that fed only it, and drives the port from the last flop of the chain.

Scan cells
----------

Each DFFHQNx1, x2 and x3 becomes the SDFH of the same drive and threshold voltage, under the same name, with its clock,
data and output nets kept. SE goes to the ``scan_en`` port net. Until the chains are stitched, SI is tied to the flop's
own QN, which keeps the placer neutral and leaves no input floating.

The swap stops the flow if any other register or latch remains, such as DFFHQx4, a negative-edge flop or a flop with an
asynchronous reset, because none of them has a scan twin. Synthesis bars these cells, so the stop means a changed
synthesis setting. The swap prints a count for each pair of cells.

SDFH has only a QN output. Every flop inverts the bit that it shifts, so ``scan_out[k]`` repeats ``scan_in[k]`` after
L(k) clocks, inverted when the chain length L(k) is odd.

Clock domains
-------------

In shift mode all registers run on ``clk_scan``, but through three separate trees. A flop's domain is found by tracing
its clock pin back through buffers, inverters and clock gates (GCLK to CLK) to one of the clock muxes of
``u_clocking``:

.. list-table::
   :header-rows: 1

   * - Mux reached
     - Domain
   * - ``u_root_mux``, or the ``clk_mc`` port
     - clk_mc (the dividers and the reset synchronizer of clk_mc included)
   * - ``u_dfi_mux``
     - clk_dfi
   * - ``u_cfg_mux``
     - clk_cfg

A clock that reaches any other cell stops the stitch step, since the chain would then have an unknown clock.

Chain order
-----------

The order is built in four steps:

- The three stages of each ``lpc_sync`` instance form one unit, first stage to last, found from the D-to-QN
  connections. A chain therefore never ends on a synchronizer's first stage, and a first stage feeds only its own
  second stage in shift. Every other flop is a unit by itself.
- The domains are laid end to end, the largest first. Within a domain the units follow a Hilbert curve over their
  placed positions, in the direction that starts nearest the end of the previous domain.
- The sequence is cut into 16 pieces of equal flop count. A cut falls between units, so the lengths differ by at most
  the size of one synchronizer.
- Each piece is threaded again, nearest neighbour first, one domain run after the other, so the cut keeps its domain
  order. The chain then runs in the direction that puts its head nearer ``scan_in[k]`` and its tail nearer
  ``scan_out[k]``.

Because the domains are laid end to end, at most two chains cross a domain boundary and each crossing takes one lockup
latch. All other chains stay in one domain.

Lockup latches
--------------

A DLLx1_ASAP7_75t_L stands between the last flop of one domain and the first flop of the next. Its D takes the old
domain's last QN, and its clock is the net on that flop's own clock pin. DLLx1 is transparent while its clock is low, so
it holds the old bit through the rising edge that launches the new one. The first flop of the new domain therefore
captures the right bit even when its own tree arrives late, by up to half a period of ``clk_scan``. The crossing then
has half a period (5 ns) for setup instead of a full one. Lockups are named ``scan_lockup_<chain>_<n>`` and are placed
at the flop before them, to be legalized with the rest.

Balance
-------

The target is a spread of at most 2% of the mean chain length. The stitch step prints each chain's flops, lockups,
domains and wire length, and stops the flow if the spread is larger. With N scan flops each chain holds N/16 rounded up
or down, plus at most two flops where a synchronizer straddles a cut.

Release 1.1
-----------

The counter ECO adds 25 write data flops on clk_cfg (Release 1.1: counter ECO, Scan). Bits 7 to 19 join chain 15
between two clk_cfg flops of ``u_regs``, and bits 20 to 31 join chain 12 after ``u_regs.pending_q[9][1]``, between
two lockup latches, ``scan_lockup_12_0`` on clk_mc and ``scan_lockup_12_1`` on clk_cfg. The chains then hold 1,231
to 1,244 flops, a spread of 1.05%, and 19,723 flops in all. The 170 spare flops are on no chain: their inputs are
tied low, and a fix that uses one must stitch it. The ECO writes its own chain list, from which the shift simulation
and the floorplan check's chain walk read the new order, and both ran on the ECO's database (run r11).

Shift mode constraints
----------------------

``constraints/lpc_shift.sdc`` sets ``test_mode`` to 1 by case analysis and defines ``clk_scan`` at 10 ns as the only
clock. ``scan_en`` is left free, so the shift paths (QN to SI) and the capture paths (through D) are both timed on
``clk_scan`` in one mode, and both get hold repair. The scan ports have 2.0 ns of input and output delay against the
tester. In ``func``, ``scan_en`` is 0 by case analysis, which leaves the SI pins untimed there.

Every SE pin hangs on the ``scan_en`` net, which is buffered into a tree by the electrical repair after placement.

Files
-----

The stitch step writes two files beside the flow's results (``RESULTS_DIR``, or the path in ``SCAN_CHAINS_FILE``):

- ``scan_chains.txt``, the chain list. Its first line gives the number of chains and flops. Each chain starts with a
  line ``chain k scan_in[k] scan_out[k] length lockups``, followed by one line for each element from scan-in to
  scan-out, ``flop NAME DOMAIN`` or ``lockup NAME DOMAIN``, where a lockup's domain is the clock that it takes.
- ``lpc_scan.v``, the stitched netlist.

Checks
------

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan/scan_shift_tb.sv`` loads a netlist, holds ``test_mode`` and ``scan_en`` at 1 and clocks ``clk_scan``.
A probe file generated from the chain list (``tests/scan/scan_probes.py``) names the QN of every flop in chain order.
The testbench shifts random bits into all 16 chains for twice the longest chain plus 8 clocks and checks:

- at each ``scan_out[k]``, that every bit equals the bit shifted in L(k) clocks earlier, inverted when L(k) is odd,
  which checks length and inversion parity;
- at 32 points of the second half, that the flop at position p holds the bit shifted in p + 1 clocks earlier, inverted
  p + 1 times, which checks the order against the chain list.

When a port check fails, the testbench searches for the length and parity that the chain does show and prints them. It
ends with ``scan: N passed, N failed`` over the chains, and fails on any miss.

The cells are the platform's Verilog models, copied at run time for each threshold voltage, with their timing checks
removed and a 20 ps clock-to-output delay on registers and latches. That delay keeps a bit from racing through two
stages in one edge where clock buffers and gates add zero-delay steps. The SRAM macros are replaced by stubs
(``tests/scan/macro_stubs.v``), since no chain passes through them.

The make rules are in ``tools/checks_scan.mk``. ``scan-shift`` runs the netlist of the stitch step, or any later
netlist given as ``SCAN_NETLIST``. ``scan-shift-broken`` first writes a copy of the netlist with two neighbouring
flops of chain 3 swapped (``tests/scan/break_chain.py``, options in ``SCAN_BREAK``) and must fail. With
``--mode skip`` the copy bypasses one flop, which the port check also sees.

Floorplan and scan targets
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads a placed DEF, the floorplan's DEF, the platform's LEF files and the flow scripts,
and holds them to these rules:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Notch
     - The north-east quarter, found from the die polygon or from the hard placement blockage at the die's north-east
       corner
   * - Utilization of the L
     - Cells and macros over the core of the L at the floorplan (the scan netlist and the taps, no tree or repair
       buffer), 53% within 1 point. The utilization of the placed or final DEF is reported beside it
   * - Notch empty
     - No cell and no row. With a rectangular die, a hard placement blockage and a routing blockage on every routing
       layer cover it
   * - Macros
     - 16, placed or fixed, inside the L, not overlapping, R0 or MY only
   * - Keep-out
     - No cell within 2 um of a macro, no row under a macro
   * - Pin edge channels
     - At least 18 um from each macro's pin edge to the next macro or the core edge, the notch edges included
   * - Taps
     - A tap in every row, or in the row above or below within the same span, since ASAP7 rows share their wells in
       pairs
   * - Pin sides
     - ``host_*`` west, ``sch_*`` on the two notch edges, ``reg_*``, clocks, resets, ``div_sync``, ``test_mode`` and
       ``scan_*`` south, every pin inside the L and on M7 or below
   * - Routing layers
     - The flow sets signal routing up to M7 and no signal wire lies above it
   * - Chains
     - 16 chains traced through the nets from ``scan_in[k]`` to ``scan_out[k]``, every scan flop on one, spread at most
       2%
   * - Chain rules
     - A lockup latch at each change of domain, clocked with the flop before it, no chain ending on a synchronizer's
       first stage, and with ``--chains``, the order of the chain list

It exits 1 on any miss and 2 on an input that it cannot read or that lacks a section. The case in
``tests/cases/floorplan_bad`` breaks every rule but the notch's and must give 10 misses:

.. code-block:: sh

   python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/lpc_bad.def \
       --start-def tests/cases/floorplan_bad/lpc_bad.def --settings tests/cases/floorplan_bad/flow_settings.tcl --macros 2 --scan-chains 2

Results
-------

The synthesis script, the floorplan and the placement stage were run on the RTL as it stood before the read
sequencer was written. Its body was stood in by its ports, its two register files and about 1,600 registers, so the counts will
move when the unit lands.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Flops swapped
     - 20,152 (20,080 SDFHx1 LVT, 51 SDFHx1 SLVT, 4 SDFHx2 LVT, 15 SDFHx2 SLVT, 2 SDFHx3 SLVT)
   * - Domains
     - clk_mc 18,073, clk_dfi 1,656, clk_cfg 423
   * - Chain length
     - 1,259 to 1,260, spread 0.08%
   * - Lockup latches
     - 2, in chains 14 (clk_dfi to clk_mc) and 15 (clk_dfi to clk_cfg)
   * - Chain wire, flop to flop after global placement
     - 1,190 to 2,209 um a chain, 25.8 mm in all
   * - Shift simulation
     - 16 passed, 0 failed, 2,528 clocks, under 2 minutes on 4 threads
   * - Shift simulation, chain 3 broken
     - Port check passes, order check fails 34 times, 15 passed, 1 failed
   * - Equivalence, stitched netlist against synthesis, ``scan_en`` at 0
     - Equivalent
   * - Floorplan and scan check
     - 9 passed, 2 failed (below)

The floorplan check failed on two items that belong to the floorplan and placement scripts:

- Utilization of the L read 57.8%, over the 56% bound, before the tree and hold repair.
- No flow script sets the signal routing layers, so nothing yet holds signals to M7.

For the shift timing a trial clock tree was built on the placed database, outside the flow, and timed in ``shift``
before any hold repair. Both lockups met hold (34.5 ps at the worse one) and setup (4.87 ns). Of 20,136 SI pins fed
by a flop, 281 missed hold, by up to 22.5 ps, with a median slack of 43 ps. The SI pins fed by ``scan_in`` missed by up
to 82 ps. These are the paths that hold repair in ``shift`` must mend.

Not checked
-----------

- The simulation starts all clock trees at once, so it shows that the lockups pass the right bit but not that they
  protect hold. That rests on the shift-mode timing.
- Capture is not simulated, and no test patterns or fault coverage are produced.
- The equivalence proof of the scanned netlist holds ``scan_en`` at 0, so it covers the functional paths only.
