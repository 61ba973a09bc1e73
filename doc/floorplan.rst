Floorplan
=========

The block is one flat ASAP7 layout in the shape of an L. Its die is the bounding box of the L, and the north-east
quarter of the box is a notch that the scheduler fills. The notch has no rows, a hard placement blockage and a routing
blockage on every layer, so no cell, wire or strap of the block enters it. The LEF abstract gives the L with the notch
as an OVERLAP obstruction.

The floorplan is written by ``flow/floorplan.tcl`` with its parts in ``flow/macros.tcl``, ``flow/pins.tcl`` and
``flow/pdn.tcl``. Every macro and port is found by name in the netlist, and the scripts stop if one has no place.

Outline
-------

The outline was fixed at RTL freeze (commit ``08850cb``): a 300 x 300 um bounding box whose north-east 150 x 150 um
quarter is the notch. The size of the box is one variable of ``flow/floorplan.tcl``.

The specification's 53% is the starting utilization: the frozen netlist as the floorplan holds it, with its scan flops
and taps, plus the 16 macros, over the core of the L, before any clock tree, repair or hold buffer. For a square box
of side s the core side is about s - 4.1 um, and the L holds three quarters of the core, so the side that gives 53%
for an area A of cells and macros is about 4.1 + sqrt(A / 0.3975) um. The frozen netlist read 34,780 um2 at the
floorplan of the 310 um box (run r02), which gives a side of 299.9 um, and 300 um was taken.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Die
     - 300 x 300 um
     - From the floorplan figure of the frozen netlist (above)
   * - Inner corner
     - (150.012, 150.120) um
     - Middle of the die, on the site and row grid
   * - Core area of the L
     - 65,637 um2
     - Core less the notch, with a 2 um margin snapped to the 0.054 um site and 0.27 um row
   * - Macros
     - 22,254 um2
     - 14 x 33.25 x 46.8 um plus 2 x 8.36 x 28 um
   * - Cells at the floorplan
     - 12,516 um2
     - Scan netlist and taps, no tree or repair buffer
   * - Starting utilization
     - 53.0%
     - ``build/flow/reports/floorplan.txt``, held to 53% within one point by the floorplan check

Placement, the tree and the hold repair add about 2,000 um2, so the L ends near 56% (the floorplan check reports the
placed and final figures beside the starting one). The first netlist of the full RTL had been placed in a 290 um box
(run r01) and the frozen one in a 310 um box (runs r02 to r05) before the outline was fixed.

Macros
------

Data flows west to east through the north-west arm on the way in, and from the notch south edge back through the
south-west quadrant on the way out. The macros stand against the outer edges that carry no pins (north, east and the
ends of the south edge), so that the elbow of the L stays open for the traffic between the arms.

Every signal pin of both macros lies on the left edge on M4, so R0 faces the pins west and MY faces them east. No
other orientation is used. Macros stand flush with a core edge, back to back with a macro that is, or in a facing
pair, and every pin edge faces another pin edge or a core edge across a channel of at least 20 um. After the 2 um row
halos that leaves 16 um rows, which get taps (the least is 18 um, and the script stops below it).

Macros stacked in one column stand 0.96 um apart (20 M4 tracks). Abutted, the lowest pin of the upper macro lies
48 nm above the lower macro, and run r03 showed eight M4 spacing markers and one short where the router reached those
pins. The gap gets no rows, since it lies within the row halos.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Arrangement
   * - North-west, write path
     - ``u_staging`` banks 0 to 3, ``u_cwb`` low and high
     - Two rows against the north edge. Staging banks 0 and 2 (MY) face banks 1 and 3 (R0) across a channel. The write
       buffer column (MY) stands back to back with banks 1 and 3 and faces the notch west edge across 28 um
   * - South-west, return path
     - ``u_return_queue`` banks 0 to 3
     - Two rows against the south edge, banks 0 and 2 (MY) facing banks 1 and 3 (R0), 20 um clear of the west edge so
       that the read return registers sit by their pins
   * - South-east, read arrival
     - ``u_reassembly`` banks 0 to 3
     - The south-east corner, bits 255:0 in the west column (MY) and bits 511:256 in the east column (R0), first half
       below and second half above
   * - South-east, inner corner
     - ``u_read_seq`` state 0 and 1
     - A facing pair just east of the inner corner, below a 20 um band for the command and read data port registers

The macro table of each run is in ``build/flow/reports/floorplan_macros.txt``.

Pins
----

Each group of ports is spread evenly over its own segment. Pins alternate between two layers, each snapped to its
own tracks: M4 and M6 on the vertical edges, M5 and M7 on the horizontal edges. Pins on the notch edges stand 0.128 um
outside the notch, inside the die, because the pin placer takes a pin that touches a blockage for a blocked one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Segments, south to north or west to east
   * - West
     - 566
     - Read return (266) on 6 to 128 um, requests (42) on 130 to 152 um, write flits (258) on 154 to 201 um, below the
       staging banks
   * - Notch west
     - 554
     - Write control (42) on 152 to 201 um by the inner corner, then data bits 511:256 on 201 to 251 um beside
       ``u_cwb`` high and bits 255:0 on 251 to 296 um beside ``u_cwb`` low
   * - Notch south
     - 568
     - Read commands (40) on 152 to 164 um by the inner corner, then ``sch_dfi_phase``, valid, id and flag (16) on 164
       to 172 um, then read data (512) on 172 to 296 um over the reassembly banks
   * - South
     - 124
     - Register port and ``reg_cfg_phase`` (84) on 113 to 146 um, clocks, ``div_sync`` and resets (6) on 147 to 153 um,
       test pins (34) on 154 to 207 um

The densest segment is data bits 255:0 on the notch west edge, at 5.7 pins a um, which leaves a pitch of 0.35 um
between pins of one layer.

Power grid
----------

The grid has rails on M1 and M2 along the rows, straps on M5 and M6 over the logic and the macros, straps on M7 that
join M6 to M8 (both run horizontally), and a mesh on M8 and M9. The macros' supply pins are M4 stripes. Over each
macro a grid of its own puts M5 straps every 1.08 um, which take the macro's current from its M4 stripes up to the M6
straps. M9 holds the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
   * - M1, M2
     - Horizontal
     - 0.018 um
     - Every row
   * - M5
     - Vertical
     - 0.120 um
     - 5.4 um
   * - M6
     - Horizontal
     - 0.288 um
     - 5.4 um
   * - M5 over macros
     - Vertical
     - 0.120 um
     - 1.08 um
   * - M7
     - Vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - Horizontal
     - 2.0 um
     - 8.0 um
   * - M9
     - Vertical
     - 2.0 um
     - 8.0 um

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um, because
the default arrays break the kit's cut spacing there. Straps stop 0.45 um short of the notch edges, so that the
scheduler pins keep their tracks, and the two rows below the notch are left out so that the top rail of the
south-east arm still meets its straps.

The grid is sized for the write path, the densest region for power, and used over the whole L. The write path holds
six of the 4 mW macros and the compressor in its 145 x 145 um quadrant, about 2 W/mm2 against 1.4 W/mm2 for the L.

- A macro draws 6.3 mA through its M4 stripes, and the drop concentrates there. With M5 and M6 straps every 10.8 um
  the estimate below read about twice the VDD drop and 1.6 times the VSS drop of the 5.4 um pitch, so the finer
  pitch stands.
- The rails carry a row's current to the M5 straps. A row draws 0.77 uA a um at 2 W/mm2, so the rails drop well
  under a millivolt between straps.
- The straps take about 6% of the M5 tracks, 13% of M6 and 10% of M7.
- M8 and M9 carry power only, so their straps are wide and close. Each supply has 25% of each layer. At an 8 um pitch
  every 16 um bump pad covers two straps of its net.
- Run r03, with M7 every 21.6 um, M8 and M9 at 1.6 um every 12.5 um and only the core grid's M5 over the macros,
  dropped 3.46% on VDD and 4.35% on VSS at the regfile by the inner corner. The VSS pads there covered one strap
  each, and the regfile's M4 stripes met one or two M5 straps a net. An estimate on the r03 layout with the sign-off
  power of each instance and the same sheet and via resistances read 4.4% and 4.9% for that grid, 2.4% and 2.6% with
  the new M8, M9 and macro straps, and 1.3% and 1.6% with M7 every 10.8 um as well, so all three changes stand.

Bump assumption
~~~~~~~~~~~~~~~

The chip's bumps land on the block's M9. Each supply has bumps on a 50 um square grid, and the VDD and VSS grids are
offset by 25 um in x and in y, so that neighbouring bumps alternate. Each bump is given to the drop analysis as its
pad footprint, a 16 x 16 um square on the M9 straps of its net, which covers two straps of that net. One bump then
feeds 2,500 um2 of its supply, about 7 mA at the write path's density. A pad that would reach past the die or into
the notch, where the straps stop, is left out.

The grid is judged by the sign-off drop analysis with these sources, against 3% a rail. On the final layout (run
r09) it read 1.24% on VDD at a read-sequencer register file and 1.59% on VSS at a
reassembly bank by the south edge. ``make ir`` gives the flow's own estimate on the same final grid and sources, with the
routed parasitics at SS, the timer's default activity and 4 mW on each 64x256 macro and 1 mW on each 64x64 macro. It
read 0.67% on VDD and 1.04% on VSS (85.7 mW). Both leave out the pads that would reach into the notch. Sign-off's power
under the workload is higher, since it adds the macros' own library power to that assumption. The macro power is an
estimate in both, since the SRAM views give leakage only.

Placement
---------

``make density`` writes the table below, the area of each unit by region and a density map. The figures are those of
the placement at the 300 um outline (run r07), before the clock tree.

.. list-table::
   :header-rows: 1

   * - Region
     - Row area
     - Cells
     - Macros
     - Row use
   * - North-west
     - 11,627 um2
     - 4,168 um2
     - 9,337 um2
     - 36%
   * - South-west
     - 14,612 um2
     - 5,213 um2
     - 6,224 um2
     - 36%
   * - South-east
     - 14,064 um2
     - 3,820 um2
     - 6,693 um2
     - 27%

The placer pulls most of the staging directory into the south-west quadrant, toward the read sequencer that looks
it up, and the densest 5 um bin is 69% full.

Spare cells
-----------

Release 1.1 adds spare cells for later metal-only changes. They stand in clusters on a regular grid over the rows of
the L, and ``flow/spares.tcl`` places them in free sites of the ECO database without moving any cell (see below).

Each cluster holds the gates that small logic fixes use most, with their inputs tied low and their outputs open:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - Polarity fixes, and the select inverter of a mux
   * - ``NAND2x1``
     - 2
     - Gating terms
   * - ``NOR2x1``
     - 1
     - Gating terms
   * - ``BUFx2``
     - 1
     - Driving a longer reach, or a few picoseconds of hold delay
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - And-or terms of an enable or a clear
   * - ``AO22x1``
     - 1
     - With an inverter on one pair, a 2:1 mux, which the library lacks
   * - ``SDFHx1``
     - 2
     - A missed state bit or pipeline stage, or a two-flop synchronizer
   * - ``TIELOx1``
     - 1
     - Holds every input of the cluster low

All cells are LVT, as the rest of the block, and none is an ``xp`` or ``x1p`` size, which the flow keeps out. The 12
cells of a cluster take 1.56 um2, and the two flops are nearly half of that.

The tie cell of each cluster drives one net (``spare_<column>_<row>_lo``) that reaches all 27 inputs of the cluster,
the flops' clock, data and scan pins included. With every input low the gate outputs are static and the flops see
no clock edge. A fix cuts the pins that it uses off that net. Instances are named ``spare_<column>_<row>_<cell>``
after their grid point, for example ``spare_6_8_flop_0`` and ``spare_6_8_tie``.

Spacing
~~~~~~~

A metal-only fix joins a spare to an existing net and drives a load from it, so each fix adds two new wires whose
length is about the distance d to the nearest cluster. An x1 gate at the slow corner drives about 5 kohm (``INVx1``
gives 5.1 ps a fF), and the flow's wire estimate is 32 ohm and 0.173 fF a um. Each wire then adds about 0.87 d ps
for the driver and 0.0028 d\ :sup:`2` ps for the wire's own resistance, so the driver's load dominates up to 300 um
and short wires matter more than the layer. We aim at d of 20 um or less, where the two wires of a one-gate fix add
about 37 ps at SS. That is 4% of the clk_mc period, and release 1.0's worst setup slack at SS is 37.6 ps, so a fix on
one of the few critical clk_mc paths needs more than a nearby spare in any case.

Routes are Manhattan, so the distance is measured in L1. Clusters are put on alternate points of a square grid (a
checkerboard, two steps between clusters of one grid row). Each cluster then serves a diamond of L1 radius one step,
and the diamonds tile the plane, so that in open rows no point is farther than one step from a cluster. A plain
square grid with the same number of clusters would reach 1.41 steps. The outer grid lines lie on the core edges, so
the nominal 20 um step becomes 296 um divided into 15, which is 19.7 um.

A grid point that falls on a macro, its halo or the notch is moved to the nearest point of the rows if that lies
within three quarters of a step, which keeps clusters in the channels between macros and along the notch edges. It
is dropped if no row lies that close, or if another cluster already lies within half a step.

Placing the spares
~~~~~~~~~~~~~~~~~~

Every existing cell is locked, the spares start at their grid point, and detailed placement moves them into the
nearest free sites. The script then restores each cell's status and compares the location, orientation and status
of every existing cell with what it recorded before. It stops on any difference, on a spare more than 10 um (L1) from
its grid point, and on a spare supply pin that is not on VDD or VSS. The spares stay locked, as the taps are.

The spare gates, the tie cells and the tie nets are set dont_touch, so that repair neither sizes nor removes them and
does not split the tie nets. The flops are set dont_touch too. A dont_touch flop would stop the clock tree builder,
but no tree is built after this step, and a flop with no load could otherwise be swept. The spare flops are in no
scan chain, and a fix that uses one must also stitch it or list it as a non-scan flop.

Prototype figures
~~~~~~~~~~~~~~~~~

These figures come from a prototype on release 1.0's routed database, with the fillers removed and the spares added
before the counter ECO's own cells. In the ECO itself (run r11), where the spares follow the ECO's cells, the grid,
clusters, cells and coverage came out the same, the farthest spare lay 8.26 um from its grid point, and none of the
101,628 cells placed before the step moved. The picture is drawn from r11's final layout by ``make spares-picture``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Grid
     - 19.73 x 19.71 um step, 16 x 16 lines
   * - Clusters
     - 85 (26 moved onto the rows, 43 grid points dropped)
   * - Spare cells
     - 1,020, of which 85 are tie cells, 132.6 um2
   * - Share of the L's core area
     - 0.20%
   * - Farthest spare from its grid point
     - 8.3 um (a flop in the dense area west of the inner corner)
   * - Farthest row point from a cluster
     - 24.6 um, at (164.1, 149.2) um under the notch south edge
   * - Farthest row point from a cell of each kind
     - 23.6 um (inverter) to 26.0 um (``OAI21x1``), bounds taken at the nearest cluster, the same in r11
   * - Cells moved
     - None
   * - Time of the step
     - 0.9 s, of which 0.6 s is detailed placement

The farthest point lies where the rows below the notch meet the read sequencer's register files, and no grid point
lands within reach of it. Elsewhere the figure stays near one step. At 26 um a one-gate fix adds about 49 ps. The distances
are sampled on every fourth row at 1 um, so they are good to about 1 um.

.. image:: spares.png
   :width: 600
   :alt: The L with the spare clusters marked

Release 2.0
~~~~~~~~~~~

Release 2.0 keeps 1.0's floorplan: outline, pins, pin order and macro places. Its spare clusters are placed with the
logic, after detailed placement and before the clock tree, by ``grade/4800/flow/spares.tcl``, which is
``flow/spares.tcl`` with one more step. After the grid points are taken, the rows are sampled as above, and while a
sample lies more than 20 um (L1) from every cluster, a cluster goes on the row point nearest the farthest sample. The
gap clusters are named ``spare_gap_<n>_<cell>``. The script stops if the reach is still over 20 um after 40 of them.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0 (run r16)
   * - Clusters
     - 94: 85 on the grid (26 moved onto the rows, 43 grid points dropped) and 9 in gaps
   * - Spare cells
     - 1,128, of which 94 are tie cells, 146.6 um2
   * - Farthest spare from its grid point
     - 4.7 um
   * - Farthest row point from a cluster
     - 20.0 um, at (144.1, 116.8) um
   * - Farthest row point from a cell of each kind
     - 21.5 um (``NAND2x1``) to 23.7 um (``SDFHx1``), bounds taken at the nearest cluster

The band under the notch's south edge, 24.6 um from a cluster in 1.1, is closed. The spare flops stay dont_touch, as in
1.1, and the tree builder, which runs after them in 2.0, left them alone because their clock pins are on the tie net.

Release 2.1
~~~~~~~~~~~

Release 2.1 keeps 2.0's floorplan and spare placement unchanged: outline, pins, pin order and macro places, and 94
spare clusters, 1,128 cells, with every row point within 20.0 um of a cluster (run r19). No run gave a reason to move
anything. The 18 macro clock gates and their buffers stand beside the macros' clock pins, in the channels in front of
the pin edges, 3 um outside the halos.
