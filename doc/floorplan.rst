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
