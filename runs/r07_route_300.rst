r07: the clock-path slew limit
==============================

Both modes now bound every clock path at SS to 74 ps (Clock tree, Clock slew), and the project's clock slew report
reads the slew at every pin of the tree at SS and FF in both modes. The tree step was given an aim of 64 ps, below the
limit, and a bound of 80 um between tree cells, because the worst pins of r05 were buffer inputs at the end of 99 to
178 um of unbuffered wire. Synthesis gave the same netlist as before with the new constraints.

The report failed at SS on three inputs of leaf buffers behind one clock gate of the staging unit:

.. code-block:: text

       83.6    74.0   +9.6  buffer    BUFx6f_ASAP7_75t_SL        clkbuf_leaf_9_u_staging__02842_/A
       81.2    74.0   +7.2  buffer    BUFx4f_ASAP7_75t_SL        clkbuf_leaf_4_u_staging__02842_/A
       80.8    74.0   +6.8  buffer    BUFx6f_ASAP7_75t_SL        clkbuf_leaf_2_u_staging__02842_/A
   FAIL clock_slew SS func: 3 of 21843 pins over the limit

One BUFx12f drove ten leaf buffers spread over 120 um of the south-west arm. The tree step was then run twice more
from the same placement, each time to routing and the ECO, to separate the two settings:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Worst clock slew at SS
     - Setup WNS (flow, SS)
     - Hold WNS (flow, FF)
   * - Aim 64 ps, 80 um between cells (r07)
     - 83.6 ps at a leaf buffer input, 3 pins over
     - +65.2 ps
     - +6.4 ps
   * - Aim 64 ps alone
     - 84.1 ps at register clock pins of the decompressor, 10 pins over
     - +58.3 ps
     - +5.5 ps
   * - The constraints' 74 ps as the aim
     - 69.2 ps at a leaf buffer input, none over
     - +37.6 ps
     - +7.5 ps

A lower aim gave larger sink clusters with slower edges after routing rather than sharper ones, and the bound on
distance gave a gated branch a single wide fan-out. The tree is now built to the constraints' limit alone, which is
run r08.
