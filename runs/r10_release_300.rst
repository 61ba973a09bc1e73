r10: release 1.0
================

``make signoff`` on a clean checkout of ``37189ba``, beside the lock folder, with the default flags (``--release``).
The commit differs from r09's ``75d2dc8`` by the record of r09 (``runs/signoff.csv``) and a make target for the
layout picture, so the flow rebuilt the same layout in 13 minutes and the whole target took 76 minutes.

The sign-off command ended SIGNOFF PASS with 30 checks passed under the release bars: lock, rebuilt (the five
committed views equal to the rebuilt ones), goals (die area 90,000 um2 against 90,000) and record, whose 19 figures
all lay within its tolerance of r09's. Its figures equal r09's: setup +48.7 ps at SS and hold +7.3 ps at FF, both at
macro pins and so estimates, 1.24% and 1.59% of drop, 142.4 mW. The eleven project reports after it passed and gave
the same figures as in r09: the clock reports at SS and FF, the clock slew report in four sessions, the path-group
table, the SLVT share (3.01%), the four-state reset check, the scan shift through 16 chains, the floorplan check, the
read-back of the views (8 of 8) and ``make ir`` (0.67% and 1.04%).

Nothing was changed after this run but documents. The router's ten uncounted M1 loops of r09 are in this layout
too.
