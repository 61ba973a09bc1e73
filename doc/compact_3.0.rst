Release 3.0: compact derivative of release 2.1
==============================================

Release 3.0 is release 2.1 built again into a smaller L for the cost-reduced die. Its RTL, bench, function, registers
(ID 0x4C50_0320), clocks, port budgets, ports and the edge and order of every pin are 2.1's, and so are its limits,
with one goal added: a die area of at most 72,900 um2, a 270 x 270 um bounding box whose north-east 135 x 135 um
quarter is the notch. The L is 54,675 um2, 19% less die area than the 90,000 um2 of releases 1.0 to 2.1, which stay
buildable and signed off as they are.

Sources and build
-----------------

3.0's sources are 2.1's patched copy, made by the same patches in a copy of their own under
``build/lpc_compact/src`` (``make compact-src``). CI shows the two copies equal by their SHA-256 digests, so 3.0's
bench, coverage and mutants run once, under 2.1's configuration. ``make compact-*`` runs the grade's make rules of
``tools/grade.mk`` with 3.0's folders and configuration (``signoff/lpc_compact.toml``), and takes its stage scripts
from ``grade/compact/flow`` first, then 2.1's and the grade's. 3.0 has its own floorplan (outline, macro places, pin
segments, power grid) and its own timing ECO, which adds one step for clock slew. No stage of 1.x, 2.0 or 2.1 reads
a file of 3.0, and ``make signoff`` compares the rebuilt GDS of 1.0 to 2.1 with their committed digests.

Outline
-------

The requirements' starting utilization of 53% sized the outline of releases 1.0 to 2.1, and it stays theirs. 3.0 is
an area recovery, so its outline comes from the die's budget and its starting utilization follows from the netlist.
We measured it on 2.1's netlist as the floorplan holds it (scan flops, macro gates and taps in, ``make compact-place``
and ``scripts/check_floorplan.py``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, 300 um L
     - 3.0, 270 um L
   * - Standard cells at the floorplan, taps left out
     - 12,346.6 um2
     - 12,346.6 um2
   * - Tap cells
     - 7,672, 223.7 um2
     - 7,002, 204.2 um2
   * - Macros (14 SRAMs, 2 register files)
     - 22,253.6 um2
     - 22,253.6 um2
   * - Core of the L (rows and macros, less the notch)
     - 65,641 um2
     - 52,982 um2
   * - Starting utilization of the L
     - 53.1%
     - 65.7%
   * - Area outside the macros and their 2 um halos
     - 40,444 um2
     - 27,212 um2
   * - Standard-cell density there at the floorplan
     - 31.1%
     - 46.1%

So 3.0 starts at (12,346.6 + 204.2 + 22,253.6) / 52,982.4 = 65.7% of its L, where the plan estimated 65.5% from a
core of (270 - 4.1)^2 x 0.75 = 53,030 um2. The floorplan check holds 3.0 to 65.7% within one point (``make
compact-*``, ``COMPACT_UTILIZATION`` in the Makefile) and 1.0 to 2.1 to 53%. The macros alone fill 42% of the core
(34% at 300 um). The notch is the quarter exactly: the inner corner lies on the site and row grid at (135.000,
135.000) um, the die's middle, and the floorplan check of 3.0 holds it there within a site and a row.

Floorplan
---------

Each arm's core is about 133 um across. Three SRAM columns across one arm need 3 x 33.25 + 2 x 20 = 139.75 um,
since a facing pair shares one channel and the third pin edge needs its own, so the north-west arm no longer holds
the staging pairs and the write buffer (CWB) column of 2.1. It holds the staging banks as one facing pair, two high
(86.5 x 94.6 um), against the north and west edges, and a column of 46.4 um by the notch west edge for the scheduler
write port registers and the compressor. The pin order is kept, so the write flits still arrive on the north part of
the west edge below the staging pair and the read return leaves from its south part by the return queue.

The CWB had to leave the north-west arm, and none of its 1,032 nets may cross x = 135 um below the notch, which
carries the read return and the control nets, and where over a macro row only M6 runs horizontally (review case
C1). Run r22 compared the two arrangements of the plan at global route:

- A: the CWB as a column in R0 in the south arm, its pins facing west into a 20 um channel against the back of
  return-queue bank 1 (pin edge at x = 128.55 um), with the reassembly pair east of it under the notch.
- B: the CWB as a one-high facing pair in the 76.6 um between the return-queue rows and the staging pair, 20 um
  clear of the west edge pins and in line with the return queue.

.. list-table:: Global-route trials (run r22)
   :header-rows: 1

   * - Figure
     - A
     - B
   * - Overflow
     - 1,745 gcell edges
     - 0
   * - Nets across x = 135 um below the notch
     - 2,564, 150 of the CWB's
     - 2,607, 2 of the CWB's
   * - M2, M4 and M6 tracks across that line
     - 1,150, 862, 2,109
     - 3,750, 2,812, 2,109
   * - Guide length of the CWB's nets
     - 119,186 um
     - 79,000 um
   * - Worst placed setup at SS
     - -144.5 ps (247 endpoints, reassembly to decompressor)
     - -16.4 ps (2 endpoints, inside the compressor)
   * - Setup at SS on global routes, before repair
     - -307.0 ps
     - -143.3 ps

A's column stands on the line itself up to y = 96.7 um, so M2 and M4 cross it only in the band above, which also
holds the entry-state pair. The read return and the decompressor then crowd M6 over the column and the band, which
overflows, and the decompressor misses setup by 144.5 ps. B leaves the line open on every layer but where the
entry-state pair stands, keeps the CWB's nets a third shorter, and routes with no overflow. 3.0 is built on B. The
congestion maps of both trials are ``doc/reports/route_trial_3.0_A.png`` and ``route_trial_3.0_B.png``.

The entry-state register files stand as a facing pair by the inner corner, under the read command pins, back to back
with the reassembly pair (x = 140.7 and 169.1 um, y = 87.2 um), where they block 28 um of horizontal tracks east of the
line. The reassembly pair stands against the east edge, the return queue 20 um clear of the west edge, both on the
south edge.

Pins keep their edges, layers and order. Each edge's segments share it in proportion to their pin counts, from the
edge's free length: the west edge from 6.2 to 171.3 um (below the staging pair), the notch edges from 2 um off the
inner corner to 2 um short of the core's end. The densest segment has 4.7 pins a um (the notch south edge), against
5.5 for 2.1's write flits. The integration notes give every segment's span from the committed LEF.

Power grid
----------

The grid is 2.1's but for the M8 and M9 mesh, which carries power alone: about the power of 2.1 from 23% less area
asks for 23% more metal a um2, so its straps stay 2 um wide on a 6.4 um pitch in place of 8.0 um. The M5 to M7 straps
keep 2.1's pitch, since they share their layers with the signals that cross the arms. The bump sources of
``signoff/lpc_compact.toml`` were written again by ``scripts/bump_sources.py`` on 3.0's floorplan, on the same 50 um
grid as 2.1's.

Clock tree
----------

The tree is built by 2.1's script, with the macro gates beside their pins and their buffers. In the smaller L a gated
branch spreads over more of an arm, and the tree builder drives its first level as a star from the gate or its
buffer, so 3.0's timing ECO adds a clock slew step (runs r23 and r24). A clock net whose loads see more than 70 ps at
SS gets a larger driver, and a gate, or a buffer of the largest size, a buffer at the middle of its loads only past
the 74 ps limit, since that stage adds delay to the whole branch. Register clock pins are held to 64 ps at SS, because
sign-off holds them to 60 ps at TT and on a leaf whose wire sets the slew TT reads 0.9 of SS. A leaf of the largest
size that still misses is split into two buffers on the same input net, so that the branch gains no stage.

Results against 2.1
-------------------

3.0's figures come from run r25, the sign-off of ``lpc-compact`` on the database at ``50e1e76``, and from the
project's reports on that database with r25's parasitics, and run r26 rebuilt it from a clean checkout with the same
figures. 2.1's come from r20 and r21 on ``fe6ec45``. Utilization
and density are the floorplan check's, overflow and global-route wire the routing stage's, power by class the power
breakdown's. Figures at macro pins and every power figure are estimates on the macros' typical views.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - Die area; core of the L
     - 90,000 um2; 65,641 um2
     - 72,900 um2; 52,982 um2
   * - Utilization of the L at the floorplan and in the final layout
     - 53.1%, 56.2%
     - 65.7%, 70.0%
   * - Standard-cell density outside the macros and halos, floorplan and final
     - 31.1%, 36.2%
     - 46.1%, 54.4%
   * - Global route: overflow, wire
     - 0, 1,518,373 um
     - 0, 1,719,143 um
   * - Routed wire (sign-off)
     - 1,293,070 um
     - 1,461,387 um
   * - Setup at SS (sign-off)
     - +40.0 ps
     - +51.2 ps
   * - Setup at SS by class: between clk_mc flops, SRAM outputs, SRAM inputs, macro gate enables
     - +46.1, +110.9, +59.3, +52.8 ps
     - +46.9, +247.2, +75.1, +67.5 ps
   * - Setup at SS by class: host inputs and outputs, scheduler inputs and outputs
     - +34.3, +187.5, +418.8, +681.8 ps
     - +94.1, +180.4, +387.6, +521.3 ps
   * - Setup at SS by class: clk_mc to clk_dfi, clk_mc to clk_cfg, clk_dfi to clk_mc, clk_cfg to clk_mc
     - +203.6, +192.8, +114.0, +506.0 ps
     - +150.4, +181.2, +75.8, +389.3 ps
   * - Hold at FF (sign-off)
     - +6.4 ps
     - +1.5 ps
   * - Mean insertion at SS: clk_mc, clk_dfi, clk_cfg
     - 267.0, 260.1, 255.0 ps
     - 274.0, 270.3, 271.3 ps
   * - Skew at SS: clk_mc, clk_dfi, clk_cfg; across clk_mc and clk_dfi
     - 41.7, 22.7, 16.4; 42.7 ps
     - 56.6, 31.5, 8.6; 56.6 ps
   * - Clock slew at SS, worst pin; macro clock pins
     - 63.1 ps; 31.7 ps
     - 71.9 ps; 31.9 ps
   * - Static drop, VDD and VSS (sign-off)
     - 0.74%, 1.34%
     - 1.07%, 1.69%
   * - Power at TT under the workload
     - 116.22 mW
     - 117.65 mW
   * - Power by class: macros (assumed, clock pins, other pins, leakage)
     - 63.80, 18.76, 1.66, 2.06 mW
     - 63.80, 18.76, 1.53, 2.06 mW
   * - Power by class: clock tree, register clock pins, registers otherwise, logic, standard-cell leakage
     - 5.16, 7.02, 4.82, 12.73, 0.21 mW
     - 5.23, 7.04, 5.00, 14.01, 0.23 mW
   * - SLVT share
     - 6.89%
     - 9.74%

3.0 meets every target of 2.1 in 19% less die area. Its wire is 13% longer, since the buses of the write buffer,
the read return and the staging banks now run between the arms, and that wire is most of the 1.43 mW that 3.0 draws
above 2.1 (logic 14.01 against 12.73 mW). The tree's insertion rose by 7 to 16 ps and its skew in clk_mc by 15 ps,
from the compressor branch's added stage. Hold at FF is the thinnest figure, at a macro input (estimate).
