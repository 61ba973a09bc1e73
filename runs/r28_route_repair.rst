r28: first routed runs of release 3.1
=====================================

Release 3.1 is 3.0's sources with the room counts of the return queue and the write buffer and the divider's direct
load repaired (``grade/3.1``), built again from synthesis to GDS by 3.0's rules and settings (``make repair-views``)
at the flow's thread counts. Synthesis, floorplan and placement took about a minute, the rest about ten. The three
new flops of the clk_mc synchronizer of ``rst_cfg_n`` and the wider room logic left the cell area within 0.5% of
3.0's, and the LEF came out byte for byte equal to ``views/3.0/lpc.lef``.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - 3.0 (r23, r25)
     - 3.1, this run
   * - Placement, setup at SS with ideal clocks
     - -16.4 ps
     - -98.4 ps
   * - Clock tree, setup at SS and hold at FF
     - +14.4 ps, +5.4 ps
     - +14.9 ps, +5.4 ps
   * - Routing, setup at SS and hold at FF
     - +51.4 ps, -8.6 ps
     - +34.4 ps, +0.5 ps
   * - Timing ECO, setup at SS and hold at FF
     - +37.9 ps, +5.8 ps
     - +2.5 ps, +7.9 ps
   * - Clock-path slew misses after the ECO
     - 0
     - 0

The placement's worst paths are the compressor's fit tests (``u_compressor.pair[37]`` to ``candidate[6]``), which
the repair does not touch; the placer spread them further than in 3.0, and the tree stage's repair recovered them.
No path through the new forward ready or room logic is among the worst at any stage.

ECO
---

The first run stopped in 3.0's timing ECO (``grade/compact/flow/eco.tcl``) with "Attempt to change master of
dont_touch instance clkbuf_gate16963": the clock slew step sized up the buffer that the tree stage puts behind a
small gate and keeps from the tree builder. 3.0 never met that case. The second run, with the size change allowed
for such a buffer, ended with three clock-buffer inputs above the constraints' 74 ps clock-path limit at SS, up to
98.4 ps, on the net that the step had buffered behind ``clkbuf_0_u_staging__02909_``. That net's eleven loads spread
over an arm of the L, so a second driver at their middle met the same wire. The third run split the largest buffer
in two instead of adding a stage, and left three inputs at 83 to 99 ps: each split loads the net above it, which the
step's estimate before routing does not see.

3.1 therefore has its own ECO (``grade/3.1/flow/eco.tcl``), 3.0's with three changes. A largest-size clock buffer
that still breaks the limit is split like a leaf, a gate's buffer may be sized, and the whole repair (clock slew,
design, setup and hold) runs in rounds, each on the wires of the routing that the round before left, three at most.
3.0's own script is as it was, so its layout is unchanged.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Clock nets changed
     - Clock-path slew misses after the round
   * - 1
     - 11 sized up, 2 split
     - 3
   * - 2
     - compressor input gate buffered, 1 split
     - 5
   * - 3
     - staging bypass gate buffered, 1 split
     - 0

After round 3 four clock nets stay between the step's 70 ps aim and the 74 ps limit. Setup at SS ended at +2.5 ps on
the flow's extraction, against +37.9 ps for 3.0, since rounds 2 and 3 add a stage behind two gates whose branches
then arrive later. Sign-off's timing on the same database is in run r29.
