Integration notes
=================

The die carries twelve copies of ``lpc``, one per DDR5 channel, each placed with its notch around the channel's
scheduler. ``lpc`` is one flat ASAP7 layout in the shape of an L, timed at SS and FF, and handed over as the views
below. These notes give what the chip must provide and what it gets, for a chip team that works from the views and
the interface note (Interface of Tinsnips-LPC) alone.

The figures in these notes come from run r08, the layout in the 300 um box, unless they name run r09.
Release 1.0 rebuilt that layout from a clean checkout, and its views came out byte for byte equal to r08's.

Release 1.1
-----------

Release 1.1 is release 1.0 with the counter ECO (Release 1.1: counter ECO). For the chip it changes the following,
and nothing else: the outline, pins and their order, supply straps and clock tree are held by sign-off's frozen check.

- Register port: the eleven counters saturate at 0xFFFF_FFFF and are loaded by a write to their address, and ID reads
  0x4C50_0220 (Interface, Register port). Software tells the two releases apart by the ID's revision byte.
- ``reg_wdata[31:7]`` are now read. Each drives a ``BUFx2`` input buffer, and the 1.1 Liberty views have setup and hold
  arcs on them under the register port's budget, as on bits 6:0.
- Views: ``views/1.1/`` holds the LEF, Liberty at SS and FF and both modes' SDC of 1.1, and ``make eco-views`` writes
  them with GDS, netlist and SPEF into ``build/lpc_eco/views``. The LEF of 1.1 equals 1.0's. 1.0's views stay in
  ``views/``.
- Spare cells: 85 clusters of 12 cells (``spare_<column>_<row>_<cell>``) on a 19.7 um staggered grid, with their
  inputs tied low, for metal-only changes (Floorplan, Spare cells). Their 170 flops have their clock pins tied low
  and are on no scan chain.
- Scan: the chains keep their ports and hold 1,231 to 1,244 flops. The shift order of chains 12 and 15 changes.

Release 1.2
-----------

Release 1.2 is release 1.1 with a metal-only ECO (Release 1.2: metal-only ECO). Wafers that carry 1.1's base layers
take it with eight new masks: V1, M2, V2, M3, V3, M4, V4 and M5. For the chip it changes the following, and nothing
else: the outline, pins and their order, supply straps, M6 to M9 and the clock tree but for one sink are held by
sign-off's frozen check.

- Register port: STATUS bit 1, COUNTER_SATURATED, is set while a counter holds 0xFFFF_FFFF and cleared by writing 1,
  and ID reads 0x4C50_0320 (Interface, Register port). Software can poll STATUS instead of the eleven counters.
- Views: ``views/1.2/`` holds the LEF, Liberty at SS and FF and both modes' SDC, and ``make metal-views`` writes them
  with GDS, netlist and SPEF into ``build/lpc_metal/views``. The LEF has the same pins and shapes as 1.1's, with the
  supply pins listed first, since the final database is read from the DEF.
- Scan: chain 15 gains the spare flop that holds the bit and now has 1,245 flops. The chains hold 1,231 to 1,245.
- Spare cells: 58 cells of 12 clusters south of the register port are used. 877 stay free, by 100 um square of the
  die (x, y from the lower left corner):

.. list-table::
   :header-rows: 1

   * - Square (um)
     - Clusters
     - Free cells
   * - x 0 to 100, y 0 to 100
     - 11
     - 105
   * - x 0 to 100, y 100 to 200
     - 18
     - 169
   * - x 0 to 100, y 200 to 300
     - 7
     - 58
   * - x 100 to 200, y 0 to 100
     - 18
     - 125
   * - x 100 to 200, y 100 to 200
     - 15
     - 153
   * - x 100 to 200, y 200 to 300
     - 7
     - 77
   * - x 200 to 300, y 0 to 100
     - 9
     - 79
   * - x 200 to 300, y 100 to 200
     - 11
     - 111

Within 89.9 um of the patch's centre, where 1.2 took its spares, 8 NOR2, 7 OAI21 and 9 AOI21 stay free, so a further
change at the register port of the size of 1.2 would need clusters further away.

Release 2.0
-----------

Release 2.0 is the DDR5-4800 grade, built again from RTL to GDS for clk_mc at 0.833 ns (Release 2.0: DDR5-4800
grade). It takes the slot of the 1.1 GHz block on the chip's faster part.

- Pins: the same ports, pin shapes, pin order, outline and macro name as 1.0, held by ``lpc-4800``'s frozen check
  against 1.0's final layout. The chip's wiring to the block does not change.
- Function and registers: those of 1.2, ID 0x4C50_0320 included.
- Views: ``views/2.0/`` holds the LEF, Liberty at SS and FF and both modes' SDC, written with the grade's constraints
  at 0.833 ns, each corner in a session of its own, and ``make grade-views`` writes them with the GDS, netlist and
  SPEF into ``build/lpc_4800/views``.
- Clocks and budgets: clk_mc at 0.833 ns, clk_dfi at 1.666 ns and clk_cfg at 3.332 ns, with the same uncertainties
  and the same port delays in nanoseconds (410 ps at the host ports, 730 ps of clk_dfi at the scheduler ports,
  2.0 ns of clk_cfg at the register port). The block's share of each port budget shrinks by the period's difference.
- Spares: 94 clusters within 20 um of every row, placed with the logic (Floorplan, Spare cells).

The release 2.0 note says why 2.0 can also serve a DDR5-4400 channel at 1.1 GHz and what its sign-off does not show
for that use.

Release 2.1
-----------

Release 2.1 is the DDR5-4800 grade at lower power (Release 2.1: power recovery on the DDR5-4800 grade). It takes 2.0's
slot with the same ports, pin shapes, pin order, outline, macro name, function, registers, clocks and port budgets,
held by ``lpc-4800-lp``'s frozen check against 1.0's final layout, so it replaces 2.0 with no change to the chip.

- Power: 116.2 mW at TT under the bench's workload, against 156.1 mW for 2.0 (1.39 W for twelve blocks against
  1.87 W). The figure is an estimate on the macros' typical views, with the macros' assumed power in it.
- Views: ``views/2.1/`` holds the LEF, Liberty at SS and FF and both modes' SDC, and ``make lp-views`` writes them
  with the GDS, netlist and SPEF into ``build/lpc_4800_lp/views``.
- Test: scan_en opens every macro gate in shift, so the macros see every clk_scan edge as in 2.0.

Release 3.2
-----------

Release 3.2 replaces 3.1 in the same slot of the cost-reduced die (Release 3.2). Its LEF in ``views/3.2`` equals 3.0's
and 3.1's byte for byte, so 3.0's pin table below holds for 3.2. Its Liberty views and SDC are its own, since the
layout was built again, and ``make rel32-views`` writes them with the GDS, netlist and SPEF into
``build/lpc_rel32/views``. For the chip it changes two things:

- The power-on ``div_sync`` pulse must come 40 or more clk_mc cycles after the resets are asserted (3.1: 12), and
  still at least 24 cycles before ``rst_dfi_n`` and ``rst_cfg_n`` are released, so a power-on of the minimum 64 cycles
  has its pulse at cycle 40.
- A pulse in the first clk_cfg cycles of ``rst_cfg_n`` realigns clk_cfg only by stretching, so the configuration ring
  may keep using the register port until ``reg_ack`` stays low at E4, also while ``rst_dfi_n`` is asserted.

Release 3.1
-----------

Release 3.1 replaces 3.0 in the same slot of the cost-reduced die (Release 3.1). Its LEF in ``views/3.1`` equals 3.0's
byte for byte: the same L, pins, layers and blockages, so 3.0's pin table below holds for 3.1. Its Liberty views and
SDC are its own, since the layout was built again, and ``make repair-views`` writes them with the GDS, netlist and
SPEF into ``build/lpc_repair/views``. For the chip it changes two things:

- With ``host_rdata_ready`` low, the block takes 64 pairs into the return queue, and the flits of one more pair into
  the read-return port, before completed reads wait in their entries (3.0: about 54).
- A ``div_sync`` pulse during ``rst_dfi_n`` alone realigns clk_cfg only by stretching, so the configuration ring may
  keep using the register port while the scheduler side is reset. The power-on sequence is unchanged.

Release 3.0
-----------

Release 3.0 is release 2.1 built again into a smaller L for the cost-reduced die (Release 3.0: compact derivative of
release 2.1). Function, registers (ID 0x4C50_0320), clocks, port budgets, ports and the edge and order of every pin
are 2.1's, held by ``lpc-compact``'s frozen check of ports and pin order against 1.0's final layout. The outline and
the pins' places move.

- Outline: a 270 x 270 um bounding box whose north-east quarter, 135 x 135 um from the inner corner at (135.000,
  135.000) um to the box's north-east corner, is the notch. The inner corner lies on the site and row grid at the
  box's middle exactly. The LEF in ``views/3.0`` gives the L as two OVERLAP rectangles, (0, 0) to (270, 135) and
  (0, 135) to (135, 270). The L is 54,675 um2, 19% less than 2.1's box of 90,000 um2 in die area.
- Pins: the layers and depths of 1.0 (M4 and M6 on vertical edges, M5 and M7 on horizontal ones, 0.192 um deep,
  notch pins 0.128 um inside the L). Each edge's segments share it in proportion to their pin counts, in 1.0's
  order. The densest segment has 4.7 pins a um (the notch south edge's phase and control pins; its read data has
  4.5), against 5.5 for 2.1's write flits.
- Views: ``views/3.0/`` holds the LEF, Liberty at SS and FF and both modes' SDC, and ``make compact-views`` writes
  them with the GDS, netlist and SPEF into ``build/lpc_compact/views``.
- Supply: the M9 straps are 2 um wide on a 6.4 um pitch (8.0 um in 2.1), to carry about the same power from 23%
  less area. Bump sources for sign-off sit on the same 50 um grid as 2.1's.

.. list-table:: Pins of release 3.0, from ``views/3.0/lpc.lef``
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layers
     - Span (um)
   * - West
     - Read return (``host_rdata*``)
     - 266
     - 133 M4, 133 M6
     - 6.30 to 82.70
   * - West
     - Requests (``host_req_*``)
     - 42
     - 21 M4, 21 M6
     - 83.96 to 95.76
   * - West
     - Write flits (``host_wdata*``)
     - 258
     - 129 M4, 129 M6
     - 97.07 to 171.15
   * - Notch west
     - Write control (``sch_wr_valid``, ``sch_wr_ready``, ``sch_wr_addr``, ``sch_wr_flag``)
     - 42
     - 21 M4, 21 M6
     - 137.10 to 146.51
   * - Notch west
     - ``sch_wr_data[511:256]``
     - 256
     - 128 M4, 128 M6
     - 147.71 to 206.10
   * - Notch west
     - ``sch_wr_data[255:0]``
     - 256
     - 128 M4, 128 M6
     - 207.32 to 265.74
   * - Notch south
     - Read commands (``sch_rd_cmd_*``)
     - 40
     - 20 M5, 20 M7
     - 137.10 to 145.81
   * - Notch south
     - ``sch_dfi_phase``, ``sch_rd_valid``, ``sch_rd_id``, ``sch_rd_flag``
     - 16
     - 8 M5, 8 M7
     - 147.04 to 150.42
   * - Notch south
     - ``sch_rd_data``
     - 512
     - 256 M5, 256 M7
     - 151.64 to 265.81
   * - South
     - Register port and ``reg_cfg_phase``
     - 84
     - 42 M5, 42 M7
     - 112.67 to 130.90
   * - South
     - ``clk_mc``, ``clk_scan``, ``div_sync``, resets
     - 6
     - 3 M5, 3 M7
     - 132.49 to 137.49
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - 17 M5, 17 M7
     - 139.55 to 176.91

Notch pins reach from 134.680 to 134.872 um in x (notch west edge) or in y (notch south edge), the others from the box
edge to 0.192 um inside it.
The spans run south to north or west to east, in um from the box origin, from pin centre to pin centre.

Views
-----

``make views`` writes every view from the routed database into ``build/views``, each Liberty view and each mode's
constraints in a session of its own. ``make views-release`` copies the views that are kept under version control into
``views/``, and the sign-off run compares those with a fresh build. GDS, netlist and parasitics stay in the build
folder and are handed over from there.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Abstract
     - ``views/lpc.lef``
     - The L as OVERLAP rectangles in the bounding box, every pin with its shape, obstructions over the L, supply
       straps on M9 as pins
   * - Timing, mode ``func``
     - ``views/lpc_ss.lib``, ``views/lpc_ff.lib``
     - One cell ``lpc`` at each corner, with the clock tree and the routed parasitics in every arc
   * - Constraints
     - ``views/lpc.sdc`` (``func``), ``views/lpc_shift.sdc`` (``shift``)
     - The sign-off constraints written as plain SDC for ``lpc.v``, with no ``source`` and no procedure
   * - Layout
     - ``build/views/lpc.gds``
     - Top cell ``lpc``, cells merged from the kit's GDS, fillers in
   * - Netlist
     - ``build/views/lpc.v``
     - The routed netlist without fillers and taps
   * - Parasitics
     - ``build/views/lpc.spef``
     - Extracted from the routed database

Times in the Liberty views and the constraints are in ps and capacitances in fF, the units of the kit's Liberty
files. The GDS has a database unit of 0.25 nm. The SRAM and register file cells in it are empty, because the kit
ships no layout for them.

Outline and pins
----------------

The bounding box is 300 x 300 um. Its north-east quarter, about 150 x 150 um from the inner corner to the box's
north-east corner, is the notch for the scheduler. The inner corner lies on the block's site and row grid nearest the
middle of the box (150.012, 150.120 um in r08), so the notch measures 149.988 x 149.880 um. Nothing of the block
enters the notch: no cell, wire, strap, pin or obstruction.

Pins are on M4 and M6 on the vertical edges and on M5 and M7 on the horizontal edges, alternating within each group.
Pins of the notch edges stand 0.128 um inside the L, the others on the box edge. Each pin is 0.192 um deep. The spans
below run south to north or west to east, in um from the box origin.

.. list-table:: Pins of r08, from ``lpc.lef``
   :header-rows: 1

   * - Edge
     - Group
     - Pins
     - Layers
     - Span (um)
   * - West
     - Read return (``host_rdata*``)
     - 266
     - 133 M4, 133 M6
     - 6.40 to 127.89
   * - West
     - Requests (``host_req_*``)
     - 42
     - 21 M4, 21 M6
     - 130.38 to 151.89
   * - West
     - Write flits (``host_wdata*``)
     - 258
     - 129 M4, 129 M6
     - 154.19 to 201.17
   * - Notch west
     - Write control (``sch_wr_valid``, ``sch_wr_ready``, ``sch_wr_addr``, ``sch_wr_flag``)
     - 42
     - 21 M4, 21 M6
     - 152.70 to 200.66
   * - Notch west
     - ``sch_wr_data[511:256]``
     - 256
     - 128 M4, 128 M6
     - 201.32 to 250.90
   * - Notch west
     - ``sch_wr_data[255:0]``
     - 256
     - 128 M4, 128 M6
     - 251.10 to 295.70
   * - Notch south
     - Read commands (``sch_rd_cmd_*``)
     - 40
     - 20 M5, 20 M7
     - 152.17 to 163.86
   * - Notch south
     - ``sch_dfi_phase``, ``sch_rd_valid``, ``sch_rd_id``, ``sch_rd_flag``
     - 16
     - 8 M5, 8 M7
     - 164.27 to 171.79
   * - Notch south
     - ``sch_rd_data``
     - 512
     - 256 M5, 256 M7
     - 172.14 to 295.82
   * - South
     - Register port and ``reg_cfg_phase``
     - 84
     - 42 M5, 42 M7
     - 112.76 to 145.81
   * - South
     - ``clk_mc``, ``clk_scan``, ``div_sync``, resets
     - 6
     - 3 M5, 3 M7
     - 147.52 to 152.53
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - 17 M5, 17 M7
     - 154.81 to 206.67

The abstract closes M1 to M8 over the whole L, except for a pocket at each pin that is open to its edge and two track
pitches wider than the pin on every side, so that a chip wire can reach the pin at the wide-metal spacing of the
obstruction. M9 is closed between the supply straps. ``clk_mc`` and ``clk_scan`` are marked USE CLOCK.

The kit's technology LEF has no OVERLAP layer, so a reader with it drops the OVERLAP rectangles with a warning and
sees a 300 um square. The chip must then keep its own cells out of the L and place the scheduler into the notch
itself, for example with a placement blockage over the L less the notch. The pins stand on the chip's tracks when the
block's origin lies on the chip's track grid, a multiple of 0.576 um (the least common multiple of the M1 to M7
pitches) from a die whose tracks start as the block's do. The read-back below asked for (50, 50) and the placer put
the block at (50.112, 50.112).

Clocks
------

``clk_mc`` is the only functional clock port. It enters at the middle of the south edge and passes the root mux,
which takes ``clk_scan`` instead in test mode. clk_dfi (1,818 ps) and clk_cfg (3,636 ps) are made on the block, as
clk_mc with all but one pulse in two or four gated off, so their rising edges are rising edges of clk_mc. ``div_sync``
alone sets which edges those are: the interface note (Interface of Tinsnips-LPC, Clocks) gives the rule. The chip
pulses ``div_sync`` at the power-on reset and gives the scheduler's divider the same pulse, so that the scheduler's
clk_dfi edges are the block's.

``sch_dfi_phase`` toggles on every clk_dfi edge and ``reg_cfg_phase`` on every clk_cfg edge, each 0 in the first cycle
after its domain's reset. The scheduler can check its own clk_dfi against the first, and the configuration ring
launches every register request on a clk_cfg edge of the block, which it can check with the second.

The insertion below counts from the ``clk_mc`` pin to the registers, with the BUFx4 driver of the port budgets at the
pin and no derate. Macro clock pins count in clk_mc. The Liberty views carry the same tree as their clock tree path
arcs, from a pin slew of 0 with the 5% derate (230.1 to 287.5 ps at SS, 146.5 to 183.1 ps at FF, r08).

.. list-table:: Insertion from the clock reports of r09 (``clock_SS.txt``, ``clock_FF.txt``)
   :header-rows: 1

   * - Clock
     - Sinks
     - SS earliest / mean / latest (ps)
     - FF earliest / mean / latest (ps)
   * - clk_mc
     - 17,518
     - 249.8 / 268.7 / 290.1
     - 161.1 / 171.5 / 186.5
   * - clk_dfi
     - 1,776
     - 242.2 / 264.4 / 270.3
     - 154.0 / 171.4 / 177.3
   * - clk_cfg
     - 424
     - 260.7 / 263.1 / 264.8
     - 166.9 / 169.4 / 171.3

The 18 macro clock pins arrive at 253.8 to 280.7 ps at SS and 165.0 to 185.4 ps at FF. These arrivals are estimates,
because the pins' loads come from the macros' typical views. Neither end of the clk_mc range is a macro pin.

The port budgets count from the mean arrival at the block's registers, so the chip clocks each neighbour's port
registers at that mean. The clock reports of ``make signoff`` read the sign-off's own parasitics of the routed layout. Counted as the budgets count it (registers only, midway between the derated early and late arrivals), with the
flow's parasitics and no driver at the pin, the mean reads 259 ps (clk_mc), 254 ps (clk_dfi) and 252 ps (clk_cfg) at
SS and 165, 165 and 163 ps at FF, in the flat timing of the read-back on r08. The BUFx4 at the pin adds 2.5 ps to each
at SS.

Resets
------

The three resets are asserted asynchronously, active low, and each meets a three-stage synchronizer of its own
domain. The interface note (Interface of Tinsnips-LPC, Resets) is the reference, and this table only repeats its
lengths and effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least length
     - Alone, it
   * - ``rst_mc_n``
     - 8 clk_mc cycles
     - drops every request, flit, staged write, read entry and queued return of clk_mc. Reads in flight get no
       return, and a write that the scheduler had not fully accepted may leave its pair with one new and one old half.
       The clk_dfi side finishes what it already holds, and no read uses an id whose data has not returned until it
       has, and then that data is dropped. The dividers run on
   * - ``rst_dfi_n``
     - 8 clk_dfi cycles
     - clears the scheduler ports, the outstanding marks and ``sch_dfi_phase``. Nothing is lost. Unaccepted write
       accesses are sent again and unanswered read commands issued again, each in its old order, while host traffic
       goes on into the buffers
   * - ``rst_cfg_n``
     - 8 clk_cfg cycles
     - returns the registers to their reset values and the counters to 0 while traffic goes on. ``reg_ack`` stays
       low and requests are ignored during the reset

At power-on all three are low together for at least 64 clk_mc cycles, and ``div_sync`` is pulsed at least once, 12 or
more clk_mc cycles after the resets are asserted and at least 24 clk_mc cycles before ``rst_dfi_n`` and ``rst_cfg_n``
are released. In test mode the resets go straight from their ports to the registers.

The ``func`` constraints bound each reset's wire from its pin to the first synchronizer stage to one period of its
domain and check no hold. The Liberty views cannot carry that bound, and give each reset a setup arc against
``clk_mc`` to its first stage instead (-46 to -106 ps at SS in r08). The chip times its reset tree by its own rule and
can set a false path to these pins.

Port budgets
------------

Each budget is the external share of the period, counted from the mean clock arrival at the block's registers, with a
BUFx4_ASAP7_75t_L driving every input and 4 fF on every output. The minimum delay is 0 throughout, so a neighbour's
data may not change before the block's mean clock arrival.

.. list-table:: Mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ps)
     - Setup uncertainty (ps)
   * - ``host_*``, ``div_sync``
     - clk_mc, 909 ps
     - 410
     - 27
   * - ``sch_*``
     - clk_dfi, 1,818 ps
     - 730
     - 55
   * - ``reg_*``
     - clk_cfg, 3,636 ps
     - 2,000
     - 110

The hold uncertainty is 8 ps on every clock. In ``shift`` the tester drives and strobes every port against
``clk_scan`` (10 ns) with 2,000 ps of input and output delay and the same uncertainties as clk_mc.

On the other side of each interface:

- The mesh stop brings each ``host_*`` input to its pin within 410 ps after the mean clk_mc arrival and not before
  it, and has 410 ps from each ``host_*`` output pin for its wire and setup, its port registers clocked at that mean. ``host_rdata_ready`` may stall for any time but
  must not depend on ``host_req_ready`` or ``host_wdata_ready``.
- The scheduler does the same with 730 ps against clk_dfi, on the clk_dfi edges that ``div_sync`` sets. It keeps
  accesses to one address in order, forgets accepted reads on ``rst_dfi_n``, keeps its readies and ``sch_rd_valid``
  low while ``rst_dfi_n`` is low, and returns flag 0 for an address that was never written (Interface of
  Tinsnips-LPC, Requirements on the scheduler).
- The configuration ring does the same with 2,000 ps against clk_cfg, launches on clk_cfg edges of the block, and
  holds a request until its acknowledge.

Timing with the Liberty views
-----------------------------

Every arc of the views relates to the ``clk_mc`` pin, because clk_dfi and clk_cfg exist only inside the block. Each
setup and hold check includes the clock tree to the capturing register, and each clock-to-output time the tree to the
launching one. The chip therefore sets:

- Its neighbours' port registers at the mean insertion above, as it would balance them with any flop of the block.
- Two clk_mc periods for transfers between ``sch_*`` and the scheduler, and four for ``reg_*`` and the ring:
  ``set_multicycle_path 2 -setup -end`` and ``1 -hold -end`` into the block, ``2 -setup -start`` and ``1 -hold -start``
  out of it, and 4 and 3 for the ring. The block takes and launches data only on the clk_dfi and clk_cfg edges.
- Its own 5% derate on delays (``set_timing_derate -early 0.95 -late 1.05``) and none on checks. The views' setup and
  hold checks already hold the block's 5% derate, and their clock-to-output tables do not.
- Its own clock uncertainty, since the views hold none.
- A false path to ``scan_out`` in ``func``. The views time these ports, which the ``func`` constraints leave out.

The views cover ``func`` only. Shift timing uses ``lpc.v``, ``lpc.spef`` and ``lpc_shift.sdc``.

Read-back
~~~~~~~~~

``make views-readback`` reads the built views as an integrator would, each part in a fresh session with only the
kit's technology LEF, cell LEFs and Liberty files beside them, and fails on an error, an unexpected warning, a missing
object or a difference over its tolerance. The flat timing that it compares with comes from sessions of their own on
the routed database and its SPEF. On the views of r08's layout it gave the results below, and the same figures again in r09:

.. list-table::
   :header-rows: 1

   * - Part
     - What is read and checked
     - Result on r08 and r09
   * - LEF check
     - ``scripts/check_lef.py``: box and notch from OVERLAP, nothing in the notch or outside the box, every port of
       ``lpc.v`` once, every pin on its edge within 0.5 um, supply pins, obstructions over the L
     - 7 passed. M4 to M7 closed over 99.91 to 99.96% of the L
   * - Test floorplan
     - ``lpc.lef`` as a fixed block in a die 100 um larger than its box, a placement blockage over the notch, rows
       cut, eight registers outside the block routed to one pin of each edge and layer
     - Placed legally, 25 nets routed with no violation
   * - Liberty, SS and FF
     - A wrapper that registers one input and one output of each interface with the recipe above, then every other
       port against clk_mc with no external delay, compared with flat timing of the routed database and its SPEF at
       the same corner and under the same conditions
     - Registered paths met (least hold 24 ps, ``reg_ack`` at FF). 3,468 figures compared at each corner, largest
       difference 0.38 ps at SS (latest clock-to-output of ``sch_wr_flag[0]``) and 0.32 ps at FF (latest
       clock-to-output of ``host_rdata[254]``)
   * - Constraints
     - ``lpc.sdc`` and ``lpc_shift.sdc`` on ``lpc.v`` with ``lpc.spef`` at SS, then ``check_setup``
     - No unmatched object. The only unconstrained endpoints are the 29 inputs that nothing reads

The tolerance is 1 ps. Setup and hold constraints at inputs land on table points (the read-back drives the pins with
a slew of 0), so they agree to 0.24 ps. Clock-to-output times are interpolated on the load axis, where the budget's
4 fF falls between the point at 2.88 fF and one at 11.52 or 23.04 fF in most tables, and agree to 0.38 ps. One
picosecond is more than twice that, and still below the smallest error that the read-back is there to catch: the BUFx4
of the budgets counted at the clock pin would move every arc by 2.5 ps at SS, and the flat timing at SS differs from
the FF view by up to 198 ps (latest clock-to-output of ``host_rdata[254]``), so a view of the wrong corner would
fail by far.
The resets and ``scan_out`` are not compared, because their flat figures follow the exceptions that the views cannot
carry.

The case in ``tests/cases/lef_bad`` is a small abstract with its own port list. It has a pin moved into the notch, an
obstruction reaching into the notch and one outside the box, a missing, a doubled and an unknown pin, a pin on the
wrong edge, no VSS and no M7 obstruction. The LEF check fails six of its seven checks on it (all but the outline).
The test floorplan and both Liberty steps, which read the same abstract, fail too, so the read-back of r08's views
ends with 4 of its 8 steps failed:

.. code-block:: sh

   make views-readback READBACK_LEF=tests/cases/lef_bad/lpc.lef READBACK_PORTS=tests/cases/lef_bad/lpc_ports.v \
       READBACK_OUTLINE= READBACK_DIR=build/views/readback_bad

Scan
----

Every register is a scan flop on one of 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The scan note (Scan) gives
the structure. For the tester:

- ``test_mode`` is static 1 in test. Every register then runs on ``clk_scan`` through the root mux, and the divider
  gates pass every pulse.
- ``scan_en`` is 1 to shift and 0 to capture, and it also holds every clock gate open.
- ``clk_scan`` runs at up to 100 MHz. It is held low outside test, and ``clk_mc`` is held low in test.
- SDFH has only an inverting output, so ``scan_out[k]`` repeats ``scan_in[k]`` after L(k) clocks, inverted when L(k)
  is odd.

.. list-table:: Chains of r08 (``scan_chains.txt``)
   :header-rows: 1

   * - Chains
     - Length L(k)
     - Domains
     - Lockup latches
   * - 0 to 2, 4 to 10, 12, 13
     - 1,231 (odd, inverted)
     - clk_mc
     - none
   * - 3, 11
     - 1,232 (even)
     - clk_mc
     - none
   * - 14
     - 1,231 (odd, inverted)
     - 967 clk_dfi, then 264 clk_mc
     - ``scan_lockup_14_0``
   * - 15
     - 1,231 (odd, inverted)
     - 807 clk_dfi, then 424 clk_cfg
     - ``scan_lockup_15_0``

The 19,698 scan flops are 17,500 of clk_mc, 1,774 of clk_dfi and 424 of clk_cfg. A lockup latch counts in no length.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide, VDD and VSS alternating every 4 um so that each net repeats
every 8 um (37 of each in r08). The straps west of x = 146 um run the full height of the L. The others stop below the
notch, and so does the VSS strap at x = 147.05 to 149.05 um, just west of the inner corner.
M8 carries straps of the same size across them, which the abstract closes as an obstruction.

The chip's bumps land on these straps: each supply on a 50 um square grid, the VDD and VSS grids offset by 25 um in x
and in y, each bump a 16 x 16 um pad over two straps of its net, and no pad past the box or into the notch. The
floorplan note (Floorplan, Bump assumption) derives this grid, and the sign-off judges the drop with these bumps as
the only sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run and source
   * - Power at TT, mode ``func``, workload of the testbench
     - 142.4 mW, 114.8 mW of it in the macros (estimate)
     - r09, sign-off ``power``
   * - Static drop, VDD and VSS
     - 1.24% (8.7 mV) and 1.59% (11.1 mV) against the specification's 3%
       (estimate)
     - r09, sign-off ``ir``
   * - Drop estimate of the flow, VDD and VSS
     - 0.67% (4.2 mV) and 1.04% (6.5 mV), from 85.7 mW at SS with the timer's default activity, 58 mW of it in the
       macros (estimate)
     - r09, ``make ir``

Both analyses leave out the pads that would reach into the notch. The flow's estimate is lower because it takes
the timer's default activity and the specification's macro power alone.

The drop of the chip's own grid to the bumps adds to the block's.

Known limits
------------

- The SRAM and register file macros have a typical view only, which serves both corners. The constraints derate the
  macros by 0.90 and 1.10 on delay and by 1.10 on their setup and hold checks in place of the missing corners. Every
  figure that rests on these views is an estimate: the slack of any path that starts or ends at a macro pin, the
  macro clock arrivals, the macros' power and the drop that follows from it. The sign-off power adds the
  specification's assumption (4 mW for a 64x256 SRAM, 1 mW for a register file) to each macro's own library power
  under the workload, and the flow's drop estimate takes the assumption alone.
- In the final timing of r08, from which the views are made, the worst setup path (+37.6 ps at SS) runs between
  flops, as does the views' minimum period (871.4 ps at SS). The least hold slack at FF (+7.5 ps) ends at a data input
  of a staging SRAM, so it is an estimate. The path-group table of r08, on its own extraction, reads +34.8 ps setup at
  SS and +8.4 ps hold at FF, both between flops. Sign-off in r09 reads +48.7 ps for setup at SS, at a register-file
  input, and +7.3 ps for hold at FF, at an SRAM data input, both estimates.
- The port figures do not rest on the macro views. In the flat timing of r08 no timed path runs from a port to a
  macro pin or from a macro to a port.
- The constraints' budget reference pins are chosen at SS. At FF the flat timing from ``lpc.sdc`` counts from the same
  registers, whose arrival lies within 4.8 ps of the FF mean (r08).
- The abstract's OVERLAP rectangles are dropped by a reader whose technology lacks that layer, as the kit's does (see
  Outline and pins).
- The netlist has no fillers and taps. A chip-level LVS takes them from the GDS.
