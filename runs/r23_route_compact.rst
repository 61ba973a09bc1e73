r23: first routed runs of release 3.0
=====================================

Arrangement B of run r22 built from synthesis to GDS and views by the grade's rules with 3.0's folders
(``make compact-views``), at the flow's thread counts. Synthesis, floorplan and placement took under a minute, the
tree, routing, timing ECO, finish and views about eight. The floorplan held 65.7% of the L's 52,982 um2 core at the
start (34,804 um2 of cells and macros), and the standard cells 46.1% of the 27,212 um2 outside the macros and their
halos.

The tree gave +14.4 ps of setup at SS and +5.4 ps of hold at FF after its repair, and a mean insertion of 280 ps in
clk_mc. Global routing ended with no overflow at 33.0% of the tracks and 1,719,143 um of wire, detailed routing
with no violation. After the routing stage's repair, setup at SS was +51.4 ps and hold at FF -8.6 ps on the flow's
extraction. The timing ECO took hold to +5.9 ps.

Four clock-buffer inputs were left above the constraints' 74 ps clock-path limit at SS, up to 76.6 ps, which
sign-off's ``electrical`` would fail. All four sit on first-level nets of gated branches that spread over an arm of
the smaller L: the staging bypass gate's buffer drives ten leaf buffers from (8, 155) to (91, 206) um, and the
compressor input gate drives four from (41, 173) to (116, 172) um with no buffer of its own. The ECO of 3.0
(``grade/compact/flow/eco.tcl``) gained a step that sizes such a net's driver up, and buffers it at the middle of its
loads where the driver is a gate or already the largest clock buffer.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Clock nets changed
     - Setup at SS
     - Hold at FF
     - Clock-path slew misses at SS
   * - 1: the grade's ECO
     - none
     - +51.4 ps
     - +5.9 ps
     - 4, up to 76.6 ps
   * - 2: buffer where above 70 ps
     - 5 sized up, 3 buffered
     - +23.6 ps
     - +2.6 ps
     - 1, 76.3 ps
   * - 3: buffer only where above 74 ps
     - 5 sized up, 1 buffered
     - +37.8 ps
     - +5.9 ps
     - 0, worst 71.9 ps

Round 2 also buffered two nets at 70.3 and 71.2 ps that were inside the limit. One of them, a clk_mc leaf net that
feeds the clock divider's gate and a level-5 buffer at (225, 96) um, then left that far buffer at 76.3 ps, since its
new driver stood at the middle of loads 90 um apart. The buffer added a stage to the branch, and setup fell to
+23.6 ps. Round 3 sizes buffers up from 70 ps and adds a stage only past the limit: the compressor input gate's net,
whose gate has no larger size. Its branch then arrives up to 306.8 ps, the latest register of clk_mc, and skew in
clk_mc is 57.7 ps against 41.7 ps in 2.1, under the 80 ps limit.

The project's reports on round 3's database passed but for the power breakdown, which needs a whole sign-off run:
clock reports at SS and FF in both modes, clock slew at SS and FF (22,143 pins, worst 71.9 ps at SS), path groups,
SLVT share, both reset checks, scan shift, floorplan (70.0% of the L in the final DEF, standard cells 54.4%),
read-back of the views and the drop estimate (0.90% on VDD, 1.15% on VSS). Run r24 signed off round 3's database.
