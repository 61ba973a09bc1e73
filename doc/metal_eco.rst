Release 1.2: metal-only ECO
===========================

Release 1.2 adds STATUS bit 1, COUNTER_SATURATED, and the ID revision 0x03 (Interface, Register port). It is built
from the spare cells that release 1.1 placed and from new wires alone, so that wafers held before the first metal
layer can take it. No cell is added, removed, moved or resized, and fill stays where it is. The change has its own
sign-off configuration, ``lpc-metal``. Releases 1.0 and 1.1 stay as they were: ``rtl/`` and ``tb/`` are 1.0, ``eco/``
holds 1.1's patches, and ``make`` still rebuilds both databases.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/1.2/lpc_regs.patch``
     - The RTL change, in ``lpc_regs`` alone, on top of 1.1's patch
   * - ``eco/1.2/lpc_tb.patch``
     - The testbench change (Verification, Release 1.2 bench)
   * - ``eco/1.2/design.json``
     - The design file of ``lpc-metal``, with ``lpc_regs`` and the bench from the patched copy
   * - ``eco/1.2/release_1.1.digest``
     - The digest of 1.1's placement, written by ``scripts/placement_digest.py`` from 1.1's final DEF
   * - ``signoff/lpc_metal.toml``
     - The sign-off configuration, with the locked limits of ``lpc``, a ``[frozen]`` table and the ECO's goals
   * - ``flow/metal_eco.tcl``
     - The netlist edit on 1.1's final database: spare choice, connections, clock leaf, scan chain
   * - ``flow/metal_route.tcl``, ``scripts/def_splice.py``
     - The routing of the patch's nets in a scratch session, and their splice into the edited DEF
   * - ``flow/metal_finish.tcl``
     - The final database, wiring and DRC checks, extraction and the timing of the new paths
   * - ``scripts/mask_diff.py``
     - The layer-by-layer comparison of 1.2's GDS with 1.1's
   * - ``views/1.2/``
     - LEF, Liberty at SS and FF, and both modes' SDC of 1.2

``make metal-src`` copies ``rtl/`` and ``tb/`` to ``build/lpc_metal/src`` and applies 1.1's patches and then those in
``eco/1.2``. The patched RTL is synthesized with 1.0's script (``make metal-synth``), and that netlist, 19,724
registers, is the reference of sign-off's equivalence check.

The change in gates
-------------------

The set term of each counter comes from clk_cfg flops alone: 1.1's ``high_n`` net of the counter, low when
counter_q[31:3] are all ones and no load, clear or reset is active, and the complements of counter_q[2:0] from the
flops' QN pins (review case M1). It never comes from 1.1's saturate select, which also carries the clk_mc pending
count on a path with 138.1 ps of slack at SS. The patch, with every input named by its 1.1 net:

- For counter ``k``: ``low_k`` = NOR2(QN of bits 0 and 1) and ``high_k`` = NOR2(QN of bit 2, ``high_n``), so the
  counter is full and held when both are 1.
- Any counter full: an AO22 takes two counters, and an AOI21 behind it a third, for counters 0 to 8. Counters 9 and 10
  take an AO22 and an inverter. Two NAND2 and a NOR2 give ``idle``, high when no counter is full.
- Write of 1 to bit 1: 1.1's write select with address bit 3 (NAND2), address bits 5 and 4 low (NOR2), bit 2 low with
  ``wdata_q[1]`` (NOR2) and a NAND2 of the last two.
- The sticky flop's D = not reset and (full, or Q and not the write): an inverter of QN, an OAI21 and an AOI21. The
  reset is an inverter output of the reset bypass of ``u_clocking``, the synchronous reset that 1.0's registers take.
- Read data bit 1: 1.0's next value ORed with Q on a read of 0x08, from 1.1's read select (NAND2, NOR2, NAND2, an
  inverter and an OAI21 in front of ``reg_rdata[1]``).
- ID bit 8: the D pin of ``reg_rdata[8]`` goes back to 1.0's next value, the input of 1.1's AND with the ID select,
  which is left without a load. That gives 0x4C50_0320.

That is 46 gates: 26 NOR2, 6 NAND2, 4 AO22, 4 AOI21, 2 OAI21, 3 inverters and one flop. Sign-off's ``equiv`` and
``rtl`` checks prove the result equal, register by register, to the resynthesized netlist and to the patched RTL.

Spare budget
------------

Each cluster holds two inverters, two NAND2, a NOR2, a BUFx2, an AOI21, an OAI21, an AO22 and two SDFHx1, with a
tie-low cell. The NOR-type functions decide the count: a cluster serves three of them, its NOR2, its OAI21 with B
tied high and its AOI21 with A2 tied high, while the AO22, the AOI21 and the OAI21 of the patch need the plain cells.
A constant 1 comes from a cluster's second inverter, whose input stays on the tie net. Unused inputs that the
function ties low stay on the tie net. ``flow/metal_eco.tcl`` counts the patch by spare kind before any routing,
against the clusters within reach of ``u_regs`` (no further from the patch's centre than the farthest cluster used),
and stops if it does not fit. From ``reports/metal_budget.txt`` of the stage:

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Used
     - In reach
   * - NOR2
     - 11
     - 19
   * - OAI21
     - 12
     - 19
   * - AOI21
     - 10
     - 19
   * - NAND2
     - 7
     - 38
   * - Inverter (with 12 for the constant 1)
     - 13
     - 38
   * - AO22
     - 4
     - 19
   * - BUFx2
     - 0
     - 19
   * - SDFHx1
     - 1
     - 38

The patch takes 58 spare cells of 12 clusters, within 89.9 um of its centre at (131.4, 25.4) um, where 19 clusters
are in reach. The plan expected about nine clusters. The counters' 22 NOR-type terms alone fill seven clusters, and
the constant-1 inverter that each cluster needs for a tied NOR-type cell adds one cell a cluster. Each gate goes
first to the nearest free spare that can serve it, scarce kinds first, and then moves to free spares and swaps with
other gates while the half-perimeter length of the patch's nets falls: from 4,778 to 3,153 um.

No used spare lies in the band under the notch's south edge whose point at (164.1, 149.2) um is 24.6 um from the
nearest cluster (Floorplan, Spare cells). The highest used cluster is ``spare_6_4``, at y = 81 um. 877 spare cells stay free: the 73 clusters
that 1.2 does not touch and 74 cells of the 12 that it uses (Integration, Release 1.2).

Clock and scan
--------------

The sticky flop is ``spare_5_1_flop_1``, an SDFHx1 with no reset. Its clock pin joins ``clknet_leaf_5__09625_``
(review case M3). The stage traces each clk_cfg leaf of a ``u_regs`` flop up to the clk_cfg root, the GCLK of the
divider's gate ``u_clocking.u_cfg_gate.u_icg``, and takes a leaf only where the path holds buffers alone. In this
layout all eight leaves are ungated: the register port has no clock gate of its own. Of those, the stage passes over
leaves whose wires reach M6 or M7, to hold those masks, and takes the nearest of the rest, 33.0 um from the flop.
The clock reports of ``make signoff`` name the sink and its leaf.

Its scan enable joins the scan enable net of the nearest ``u_regs`` flop whose wires stay on M5 and below, and it is
stitched into chain 15 between ``u_regs.counter_q[3][14]`` and ``u_regs.counter_q[3][13]``, two clk_cfg flops on
the same leaf, so no lockup is needed and the shift path sees no skew. Chain 15 then holds 1,245 flops, and the
chains stay between 1,231 and 1,245 (1.14%). ``scan_chains.txt`` of the stage gives the new order to the scan shift
simulation.

Routing and masks
-----------------

The stage unroutes the 128 nets whose pins changed. A second session reads the edited DEF, turns every other net
into a special net with the same shapes, which the router takes as fixed, and routes the 128 nets on M2 to M5 in
about 15 seconds with no violation left. ``scripts/def_splice.py`` puts their routes into the edited DEF, so that the
entries of all other nets stay byte for byte as 1.1 wrote them. The final session reads that DEF, checks the wiring
(0 faults), the DRC of the router (0 violations) and antennas (0), and extracts.

The patch touches only nets whose wires stayed on M5 and below: the stage stops if one reaches higher, and it chose
the reset net, the scan enable net and the clock leaf to keep it so. ``make metal-masks`` compares 1.2's GDS with
1.1's layer by layer, merged and flattened. Eight masks change, V1, M2, V2, M3, V3, M4, V4 and M5:

- V1, for the pin access of the used spares and of the 1.1 cells whose nets were rerouted.
- M2 to M5 and V2 to V4, for the new wires and for the old wires of the rerouted nets, which are removed.

V5 and every layer above it, M8, M9 and their vias among them, are the same, and so is every base layer. The report
excerpt is ``doc/reports/masks_1.2.txt``.

The list calls a layer the same when the XOR of its merged, flattened shapes in the two files is empty, so a layer
can gain shapes and still be the same. M1 (19/0) gains 64 in 1.2, and an XOR of the merged M1 of the two GDS files
of run r15, which we ran with KLayout outside ``make``, is empty. The 64 are the net change in M1 to M2 vias: the
router added 307 and removed 243 with the old wires of the rerouted nets, and each via draws one M1 pad of 0.018 by
0.022 um around its V1 cut. Each of the 550 pads lies wholly inside the M1 that the standard cells draw, so the
merged M1 and its mask are unchanged. The list's counts, 3,555,265 and 3,555,329, are those of the XOR's shape
store, which cuts polygons of complex outline into pieces, while the files draw 3,182,785 and 3,182,849 M1 shapes.

Base of release 1.1
-------------------

Both the frozen check and the mask list compare 1.2 with the 1.1 that the same run rebuilds, so a change in how 1.1
is built would pass both (review case M2). ``eco/1.2/release_1.1.digest`` therefore holds 1.1's placement: every
component's name, master, status, place and orientation, fill and taps included, 992,557 of them, as a sha256 and one
sum for each block of 10,000 names. ``make metal-digest`` compares a rebuilt 1.1 DEF with it, and the metal stage
runs it first and stops on a difference. ``make metal-check-demos`` shows both checks failing once: the digest on
1.1's DEF with ``_09948_`` moved by one site, and the mask list on 1.1's GDS with a box added on Active and one on
M3.

Sign-off configuration
----------------------

``lpc-metal`` includes the same locked limits as ``lpc``. It reads the patched copy through ``eco/1.2/design.json``,
the resynthesized netlist, and the ECO's final DEF and GDS. Its ``[frozen]`` table compares the final layout with
1.1's final DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Held
     - Excepted
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - Every port, its shapes, its edge and order, the die and core
     - Nothing
   * - ``clock_tree``
     - The tree's cells, their places and sinks
     - ``spare_5_1_flop_1``, the new sink
   * - ``base_layers``
     - The same cells in the same places, with the same masters and orientation, fill included
     - Nothing
   * - ``layers``
     - Wires, vias and fill on V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad
     - Nothing

Its goals: no cell added, removed, resized or moved, and at most 132 nets rerouted. The patch routes 128: 46 gate
outputs, the tie nets of the 12 clusters and a constant-1 net in each, 53 nets of 1.1 that gain a load (11
``high_n``, 33 counter bits, the read and write selects, four address bits, a write data bit, the reset and
``reg_rdata[1]``'s former D), the two nets around ``reg_rdata[8]``'s D, the clock leaf, the scan enable net and the
chain's source net. Every other net is held, so the bound leaves room for two more clusters only.

Figures
-------

Run r13 (``runs/r13_record_metal.rst``) ran sign-off of ``lpc-metal`` on the layout that ``make`` builds. Runs r14
(``runs/r14_release_metal.rst``) and r15 (``runs/r15_release_metal.rst``) rebuilt all three releases from clean
checkouts of ``570b1c5`` and ``8b18ea0``, r15 in one pass of ``make signoff``. The ECO stage's figures are the same
in all three:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Patch
     - 46 gates on 58 spare cells (12 of them for the constant 1) in 12 clusters, within 89.9 um of the patch's centre
   * - Nets routed
     - 128, on M2 to M5, in the scratch session with 99,389 nets held; the router left no violation
   * - check_wiring, the router's DRC and antennas on the final database
     - 0 faults, 0 violations, 0 nets
   * - Cells added, removed, resized, moved (sign-off ``goals``)
     - 0, 0, 0, 0; nets rerouted 128 of at most 132
   * - Frozen against 1.1 (sign-off ``frozen``)
     - no change to ports, pins, their order, the outline, the base layers or V5 to Pad; the clock tree changes at
       ``spare_5_1_flop_1`` alone
   * - Masks that differ from 1.1's GDS
     - V1, M2, V2, M3, V3, M4, V4, M5 (``doc/reports/masks_1.2.txt``)
   * - Flow timing (4 scenes, extracted)
     - setup 37.4 ps at SS and 248.5 ps at FF, hold 23.6 ps at SS and 7.1 ps at FF, as in 1.1
   * - Sign-off timing
     - setup +48.6 ps at SS and hold +7.4 ps at FF, both at macro pins (estimates), as in 1.1

The new paths, from the patch reports of run r15 (``make metal-reports``, steps ``patch_SS.txt`` and
``patch_FF.txt``, on the SPEF of ``lpc-metal``'s sign-off run at each corner; ``doc/reports/patch_1.2.txt``), over
the 128 nets of the patch in functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Worst setup slack through the patch
     - +2,610.2 ps, reset flop to the sticky flop's D
     - +3,045.5 ps, same path
   * - Worst hold slack through the patch
     - +57.8 ps, the shift path from ``counter_q[0][2]`` to ``counter_q[0][1]``, whose QN net the patch taps
     - +24.5 ps, same path
   * - Largest slew on a patch pin (limit 320 ps)
     - 235.0 ps at ``spare_10_0_oai21/A2``, counter 3's bit 1 on a 70 um wire
     - 123.4 ps, same pin
   * - Largest load on a patch net
     - 62.84 fF on the scan enable net ``net12709``
     - 70.29 fF, same net

The same reports on the flow's own extraction, in the working tree of ``02dcc08``, read within 25 ps of these
(+2,578.2 and +3,027.0 ps of setup, +58.3 and +24.9 ps of hold, 253.2 and 134.7 ps of slew).

No pin of the patch is over a slew or capacitance limit, so no spare buffer was needed for repair.
