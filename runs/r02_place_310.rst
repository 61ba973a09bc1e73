r02: placement at ADDRESS_MATCH_DEPTH 32 in a 310 um box
========================================================

With 32 address-match entries synthesis gave 68,032 cells and 19,695 registers, still 36% over the plan. The read
sequencer fell from 9,207 to 6,952 cells, and the rest stands as in r01. The count stays far above 50,000 at the low
end of the range, so it is listed as a miss of the estimate rather than cutting function.

The floorplan formula (Floorplan, Outline) gives a side of about 310 um for 53% of the L once the tree and hold
buffers are in. At 310 um the floorplan reads 49.6% of the L, and the placed design met setup at SS with +52.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - Cells
     - 71,278
     - 68,032
   * - Die
     - 290 um
     - 310 um
   * - Setup WNS at SS
     - +50.2 ps
     - +52.2 ps
   * - Utilization of the L
     - 58.4% (placed)
     - 49.6% (floorplan)

Per-region row use after placement: north-west 32%, south-west 31%, south-east 25%; the densest 5 um bin is 67%.
Not run: clock tree, routing, sign-off.
