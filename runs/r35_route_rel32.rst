r35: release 3.2 laid out again with the kit's via resistance in extraction
============================================================================

The layout of run r32, signed off in runs r33 and r34, has one clock-tree pin over the constraints' clock-path
limit of 74 ps, in both modes and at every corner, on sign-off's parasitics:

.. code-block:: text

   lpc-rel32:electrical:slew/func/SS   clkbuf_2_4__f_u_compressor__01076_/A  82.4 ps
   lpc-rel32:electrical:slew/func/TT   clkbuf_2_4__f_u_compressor__01076_/A  77.8 ps
   lpc-rel32:electrical:slew/func/FF   clkbuf_2_4__f_u_compressor__01076_/A  76.1 ps
   lpc-rel32:electrical:slew/shift/SS  clkbuf_2_4__f_u_compressor__01076_/A  82.4 ps
   (and shift at TT and FF, the same pin)

Sign-off's ``electrical`` check passed on that database. The pin is the input of a level-2 buffer of the
compressor output gate's tree, the far load of its level-1 buffer (BUFx16f at (105.7, 173.5) um), 125 um away
across the corner of the notch at (192.3, 133.5) um, on a star net of 169 um of wire.

Cause
-----

The timing ECO and the flow's reports judged slew on laypnr's extraction, which takes no resistance from the cut
layers of the database and so counts none through a via; the kit's technology LEF gives the cut layers none either.
Sign-off's extraction runs in OpenROAD and sets each cut layer's resistance first. Timed on r33's database with
each set of parasitics (``scripts/clock_slew.tcl`` and the timer's slew report, SS libraries):

.. list-table::
   :header-rows: 1

   * - Parasitics of r33's database
     - ``clkbuf_2_4__f_u_compressor__01076_/A`` at SS
   * - laypnr's extraction (the flow's ``final.spef``)
     - 73.9 ps
   * - OpenROAD's extraction without via resistance
     - 72.8 ps
   * - OpenROAD's extraction with the kit's via resistance (sign-off's ``parasitics/SS.spef``)
     - 82.5 ps

The vias make the difference. With sign-off's parasitics, the project's clock slew report fails on r33's database,
in both modes: ``FAIL clock_slew SS func: 1 of 22183 pins over the limit`` (82.5 ps, +8.5 ps over), and 77.9 ps at
TT. The timer's electrical report on the same parasitics lists that pin alone, at SS, TT and FF in both modes, and
no other slew, capacitance or fanout miss.

Setting the cut layers' resistance in laypnr before its extraction left the pin at 73.9 ps, as did setting it on
the technology's vias; laypnr's ``-lef_res`` gave 74.1 ps with or without it.

Changes
-------

- Release 3.2's stages extract in OpenROAD with each cut layer's resistance from the kit's RC set-up
  (``grade/3.2/flow/extraction.tcl``, named by ``RC_SETTINGS`` in the Makefile's 3.2 block): after routing, in
  every round of the timing ECO, and for the final parasitics. The other releases keep laypnr's extraction through
  the same ``extract_routed``. On r33's database this extraction gives the pin 82.5 ps and a SPEF of the same size
  as sign-off's.
- Release 3.2 has its own timing ECO (``grade/3.2/flow/eco.tcl``): 3.1's, with that extraction, and with one new
  rule. Where a clock buffer of the largest size still has a load over the limit, and every such load is a tree
  buffer that drives only tree buffers, that load is moved to the point of the placement rows where the longer of
  its two wires is shortest, and takes the largest size. Otherwise the driver is split, as before.
- ``flow/route.tcl`` and ``flow/finish.tcl``, which the other releases share, now extract through
  ``extract_routed``. After these changes, ``make repair-views`` at ``5e46c62`` rebuilt release 3.1 with its LEF,
  Liberty views and SDC equal to ``views/3.1`` byte for byte.

Runs
----

All runs start from r32's routed database; ``make rel32-views`` rebuilt ``cts.odb`` and ``route.odb`` equal to
r32's byte for byte, since only the extraction changed before the ECO.

1. 3.1's timing ECO, unchanged but for the extraction (not committed). Round 1 sized the level-1 buffer to BUFx16f
   (85.6 ps) and split it, putting the copy at (155.4, 173.5) um, midway between two of its loads. The far load was
   still over the limit, so round 2 split the copy again and put the second copy beside the far load. That moved
   the long wire onto the gate's own net (145.2 ps at its loads), and round 3 put a buffer behind the gate. After
   three rounds the ECO ended with three electrical misses. The run was stopped before its views.
2. The move rule for any tree buffer over the limit, leaf buffers included (trial on a copy). Round 1 moved the far
   level-2 buffer as in run 3, but also three leaf buffers of the host flit port's gated branch, 58 to 74 um away
   from their registers, so that the long wire would have moved onto the registers' nets. It was stopped after
   round 1's decisions, and the rule now leaves leaf buffers to the split.
3. The committed rule, in ``make rel32-views`` at ``3c487d8``. Round 1 sized five clock buffers, split the flit
   port's level-2 buffer as in r32, and moved ``clkbuf_2_4__f_u_compressor__01076_`` to (131.7, 120.0) um, 79.5 um
   from its driver and 79.6 um from its two leaf buffers, as a BUFx16f. Rounds 2 and 3 changed no clock net; one
   clock net stayed between the step's 70 ps aim and the 74 ps limit. A trial of the same script on a copy gave the
   same result.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own timing)
     - r32, laypnr's extraction
     - r35, with via resistance
   * - Routing, setup at SS and hold at FF
     - +42.3 ps, +0.4 ps
     - +50.4 ps, -2.0 ps
   * - Timing ECO, setup at SS and hold at FF
     - +42.3 ps, +9.6 ps
     - +50.4 ps, +8.2 ps
   * - Electrical misses after the ECO on the flow's parasitics
     - 0
     - 0
   * - Electrical misses on parasitics with via resistance
     - 1 pin, in both modes at every corner
     - 0
   * - ``clkbuf_2_4__f_u_compressor__01076_``'s input, and its loads, at SS with via resistance
     - 82.5 ps, 32.3 to 33.7 ps
     - 43.2 ps, 43.8 and 44.2 ps
   * - Worst clock-tree pin at SS with via resistance
     - 82.5 ps
     - 69.7 ps (``clkbuf_3_2__f_u_cwb__05011_/A``)

On the new parasitics the routed database read -2.0 ps of hold at FF, and the ECO's hold repair inserted 2,260, 461
and 193 buffers in its three rounds towards its 5 ps margin, so the layout has 99,177 placed instances against r32's
98,197 and 14,827.8 um2 of cells against 14,765.4 um2. Global routing left two tracks over on two gcell edges, as in
r32, and detailed routing no violation. The LEF is
unchanged; the Liberty views and the reference pins of the views' SDC follow the new database
(``views/3.2``, ``doc/layout_3.2.png``). Sign-off of this database is run r36.
