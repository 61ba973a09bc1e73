r16: trial of the DDR5-4800 grade at 0.833 ns
=============================================

Release 1.2's RTL, synthesized and placed for clk_mc at 0.833 ns with the grade's constraints
(``constraints/lpc_4800_func.sdc``): scan flops, clock gates, 5% OCV and the setup uncertainties in, and the clocks
ideal. Synthesis read the grade's constraints, so it mapped the logic for 833 ps. It kept 1.0's settings: LVT cells
first, SLVT where a path needs them, and every register under its own name. Floorplan and placement were 1.0's scripts
unchanged, at 8 threads. The plan expected the trial at -30 to -40 ps before any change, from 1.2's +44.4 ps between
flops at 0.909 ns less the 76 ps of the shorter period.

The trial met the period at every path class. Worst setup slack at SS after placement, from
``scripts/path_classes.tcl`` on ``place.odb`` (``STAGE=place``, ideal clocks, placement wire estimates):

.. list-table::
   :header-rows: 1

   * - Path class
     - Slack (ps)
     - Worst path
   * - clk_mc register to register
     - +36.7
     - ``u_host_if.u_request.port_data[22]`` to ``u_staging.forward_count[51][2]``
   * - From SRAM and register-file outputs
     - +393.3
     - ``u_staging.u_bank1`` ``rd_out[207]`` to ``u_staging.g_forward_read[1].value[207]``
   * - To SRAM and register-file inputs
     - +19.6
     - ``u_staging.forward_read_pointer[0]`` to ``u_staging.u_bank0`` ``ce_in``
   * - Host inputs, outputs
     - +116.7, +169.5
     - ``host_req_write``; ``host_req_ready``
   * - Scheduler inputs, outputs
     - +474.7, +711.5
     - ``sch_rd_cmd_ready``; ``sch_wr_data[255]``
   * - Register port inputs, outputs
     - +1,147.8, +1,100.6
     - ``reg_req``; ``reg_ack``
   * - clk_mc to clk_dfi
     - +244.5
     - ``u_read_seq.ring_tail[3]`` to ``u_read_seq.outstanding[6]``
   * - clk_mc to clk_cfg
     - +216.6
     - ``u_regs.pending_q[10][0]`` to ``u_regs.counter_q[10][31]``
   * - clk_dfi to clk_mc
     - +101.1
     - ``u_clocking.u_sync_dfi.stage_q[2]`` to the ``ce_in`` of ``u_cwb.u_bank_lo``
   * - clk_cfg to clk_mc
     - +498.5
     - ``u_regs.compress_enable`` to ``u_compressor.pair_enable[6]``

The whole design had +19.6 ps of setup and +10.6 ps of hold before the tree, with 68,923 cells from synthesis
(19,724 registers). To see where the plan's estimate went wrong, 1.2's own netlist, mapped for 909 ps, was placed
with the same scripts under the grade's constraints (``build/lpc_4800/trial_909``). It gave +12.4 ps, with its worst
path between flops from ``u_reassembly.out_low[291]`` to ``u_decompressor.out_pair[1013]``, and +112.4 ps from clk_mc
to clk_cfg. So even 1.2's netlist would not have missed by 30 ps: 1.2's +44.4 ps at 0.909 ns is what the flow's repair
left above its margin, not the depth of the logic. Mapping for 833 ps gained another 24 ps between flops, for 0.6% more
cells (68,923 against 68,513) and SLVT on 9.0% of the final instances against 3.0% in 1.2.

No path class needed a fix, so the grade has no RTL patch: no pipeline register in the packer's shift network or the
decompressor's expansion, and no change to a path that reads protocol state and writes it back. The threshold-voltage
plan is 1.0's (LVT base, SLVT where synthesis or repair finds a path short of the period), and its share is counted by
``scripts/slvt_share.py``. This placed run, with the grade's synthesis settings and no patch, is the one that froze the
grade's RTL (review case G1).

The same netlist then went through the grade's placement script, which adds the spare clusters, and 1.0's scripts
for the tree, routing, timing ECO and fill (``make grade-layout``, 5 minutes after synthesis):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Note
   * - Placement
     - +19.6 ps
     - +10.6 ps (before the tree)
     - 94 spare clusters, 1,128 cells, reach 20.0 um
   * - Clock tree
     - +35.0 ps
     - +5.6 ps
     - mean insertion 279.6, 281.8, 277.5 ps
   * - Routing
     - +45.9 ps
     - -12.6 ps in shift
     - no overflow, no routing violation
   * - Timing ECO and fill
     - +45.7 ps
     - +7.6 ps
     - 5 slew and load misses repaired

These are the flow's figures with its own extraction. Sign-off's figures follow in r17.
