r32: routed runs of release 3.2
===============================

Release 3.2 is 3.1's sources with the divider's direct load held until the clk_cfg domain is cleared
(``grade/3.2``), built again from synthesis to GDS by 3.1's rules, settings and timing ECO (``make rel32-views``) at
the flow's thread counts. Each run took about eleven minutes from synthesis to the views. Both left the LEF byte for
byte equal to ``views/3.1/lpc.lef``.

The first run, at ``fd6c48a``, had a 32-bit shift register behind the clk_mc synchronizer of ``rst_cfg_n``, sized
for clk_cfg cycles of at most seven clk_mc periods. Sign-off's slack, electrical and clocks checks passed on it
(setup +20.5 ps at SS, hold +8.0 ps at FF, skew 47.9 ps). A count over every pulse pattern then showed that two
out-of-phase pulses in one clk_cfg cycle stretch it to eight periods, so E5 of ``rst_cfg_n`` can come at the 40th
clk_mc edge, not the 35th. The second run, at ``ddc9fc7``, has the 37-bit register that release 3.2 keeps, and its
database is the one signed off in run r33.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - 3.1 (r28)
     - 3.2, second run
   * - Placement, setup at SS with ideal clocks
     - -98.4 ps
     - -66.6 ps
   * - Clock tree, setup at SS and hold at FF
     - +14.9 ps, +5.4 ps
     - +14.9 ps, +5.3 ps
   * - Routing, setup at SS and hold at FF
     - +34.4 ps, +0.5 ps
     - +42.3 ps, +0.4 ps
   * - Timing ECO, setup at SS and hold at FF
     - +2.5 ps, +7.9 ps
     - +42.3 ps, +9.6 ps
   * - Clock-path slew misses after the ECO, on the flow's extraction (no via resistance)
     - 0
     - 0

The timing ECO sized up four clock buffers and split one, the host flit port's gated branch, in its first round,
and the next two rounds changed no clock net, with three clock nets left between the step's 70 ps aim and the 74 ps limit.
Unlike 3.1's layout, no round added a stage behind the compressor input gate or the staging bypass gate, so setup
after the ECO stayed at the routed figure. Sign-off's timing of the second run's database, after a run of its
slack, electrical and clocks checks (setup +50.5 ps, hold +7.6 ps, skew 49.2 ps, clock slew 52.3 ps at TT), is in
run r33. The ECO judged slew on laypnr's extraction, which counts no via resistance; on sign-off's parasitics the
far load of the compressor output gate's level-1 buffer, one of the three nets above the aim, reads 82.5 ps at SS,
over the limit (run r35).
