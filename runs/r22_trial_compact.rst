r22: floorplan trials of release 3.0 at global route
====================================================

Release 2.1's patched sources, synthesized once and built through the clock tree twice into the 270 um L, once for
each place of the write buffer (CWB) that the release 3.0 plan names, then routed globally with no repair
(``make compact-trial-A``, ``make compact-trial-B`` at 0c2f5c0, 8 threads for placement, 4 for the route trial). The
staging pair stands in the north-west arm, the return queue in the south-west and the reassembly pair under the notch
south edge in both. They differ only in the CWB, the entry-state pair and the south-edge pin segments:

- A: the CWB as a column in R0 in the south arm, its pins facing west into a 20 um channel against the back of
  return-queue bank 1 (pin edge at x = 128.55 um), the entry-state pair above it at y = 100.9 um.
- B: the CWB as a one-high facing pair between the return-queue rows and the staging pair (y = 111.55 um), 20 um
  clear of the west edge, the entry-state pair at y = 87.2 um under the read command pins.

``scripts/route_trial.py`` read the router's guides. A net crosses the line x = 135 um below the notch where it has
guides wholly on both sides of that line and under the notch's south edge. The same trial on 2.1's tree
(``make lp-route-trial``, line at x = 150.012 um) is given for scale.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - 2.1 (300 um)
   * - Overflow (gcell edges)
     - 1,745 (M2 661, M4 598, M6 486)
     - 0
     - 0
   * - Usage of all tracks
     - 33.3%
     - 33.0%
     - 21.7%
   * - Wire length
     - 1,742,315 um
     - 1,718,835 um
     - 1,517,495 um
   * - Setup at SS on global routes, before repair
     - -307.0 ps (total -56,987 ps)
     - -143.3 ps (total -2,976 ps)
     - -166.5 ps (total -3,333 ps)
   * - Nets across the line below the notch
     - 2,564, 150 of them the CWB's
     - 2,607, 2 of them the CWB's
     - 2,208, none the CWB's
   * - Horizontal tracks across that line (M2, M4, M6)
     - 1,150, 862, 2,109
     - 3,750, 2,812, 2,109
     - 3,392, 2,544, 2,345
   * - Guide length of the CWB's 1,032 nets
     - 119,186 um
     - 79,000 um
     - 25,091 um
   * - Guide length of the staging, reassembly and return-queue nets
     - 208,068, 99,966, 60,029 um
     - 230,772, 112,637, 55,272 um
     - 240,480, 177,611, 55,306 um
   * - Bins of 2.3 um at 80% of their tracks or more
     - 1,391 of 10,680
     - 929 of 10,680
     - 803 of 13,068

Worst setup slack at SS after placement by path class (``scripts/path_classes.tcl``, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Path class
     - A
     - B
   * - clk_mc register to register
     - -144.5 ps, 247 failing (``u_reassembly.out_low[12]`` to ``u_decompressor.out_pair[210]``)
     - -16.4 ps, 2 failing (``u_compressor.pair[3]`` to ``u_compressor.candidate[4]``)
   * - From SRAM and register-file outputs
     - +219.1 ps
     - +258.1 ps
   * - To SRAM and register-file inputs
     - +19.6 ps
     - +22.3 ps
   * - To macro clock gate enables
     - +68.4 ps
     - +65.0 ps
   * - Host inputs, outputs
     - +108.4, +226.7 ps
     - +124.9, +202.9 ps
   * - Scheduler inputs, outputs
     - +380.7, +529.0 ps
     - +431.5, +521.4 ps
   * - clk_dfi to clk_mc
     - +39.3 ps
     - +119.0 ps

A overflows where the plan feared. Its CWB column stands on the line from the south edge up to y = 96.7 um, so M2
and M4 cross the line only in the band between the column and the notch, where the entry-state pair stands too
(1,150 and 862 tracks against 3,750 and 2,812 in B). The read return and the decompressor's nets then take M6 over
the column (1,433 nets on 2,109 tracks before the straps), and the band above it is the hottest spot of the die
(202% of what detailed routing can fill at (141.4, 126.5) um, by the router's own estimate). The CWB's channel also
carries its 1,032 nets north beside everything that reaches the return queue, so 150 of them were routed across the
line after all, and the decompressor, pulled between the reassembly pair and the crowded channel, misses setup by
144.5 ps on 247 endpoints.

B routes with no overflow. Only two of the CWB's nets cross the line, both buffered control nets that the tree's
repair added. The CWB's nets are shorter by a third than in A, since the pair faces the notch-side column across
the return queue's channel. Its placed slack is within 16.4 ps of the period, on two paths inside the compressor,
which the tree's repair closed (+14.4 ps after the tree). We build 3.0 on B. The congestion maps of both are
``doc/reports/route_trial_3.0_A.png`` and ``route_trial_3.0_B.png``: demand of the guides over the tracks of M2 to
M7 in each bin, with power straps not taken off, so the colours compare the two trials and are not a fill figure.
The excerpts ``route_trial_3.0_A.txt`` and ``route_trial_3.0_B.txt`` hold the trial reports.

The floorplan check passes on B's placed database (65.7% of the L at the floorplan, 67.6% placed). On A's it fails
the scan chain trace of chain 3, a net after ``u_host_if.u_flit.read_pointer[0]`` that leads to no scan input. We did
not follow that up, since A was dropped.

Not checked here: detailed routing of either trial, and hold. The guide-based figures count each net once a bin and
layer, so they are relative.
