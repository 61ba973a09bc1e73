r26: release 3.0 with releases 1.0 to 2.1
=========================================

``make signoff`` on a clean checkout of ``b2227b7`` (``build`` linked to an empty folder), under the release bars,
with two sign-off runs at a time at 4 jobs each. It rebuilt all six releases from the committed files and ended in one
pass, status 0, after 206 minutes:

- The rebuilt GDS of 1.0, 1.1, 1.2, 2.0 and 2.1 matched their committed digests on 47 of 47 layers each. 2.1's digest
  is new in ``views/2.1``.
- SIGNOFF PASS for ``lpc`` (30 checks) and for ``lpc-eco``, ``lpc-metal``, ``lpc-4800``, ``lpc-4800-lp`` and
  ``lpc-compact`` (31 checks each), with the records compared. ``lpc-compact``'s figures equal r25's record: setup
  +51.2 ps at SS, hold +1.5 ps at FF, 117.65 mW, 72,900 um2 of die, 1,461,387 um of wire.
- ``lpc-compact``'s frozen check found no change of ports or pin order against 1.0's final layout, with no exception,
  and rebuilt found ``views/3.0`` equal to the rebuilt views.
- The project's reports passed: 13 of 13 on 1.1's database, 17 of 17 on 1.2's, 15 of 15 on 2.0's, 2.1's and 3.0's,
  and the slack by path class of 2.0, 2.1 and 3.0. On 3.0's database the floorplan check held the notch to the
  quarter and the start to 65.7%.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Builds of the six releases (synthesis to views)
     - 32 min
   * - GDS digests of 1.0 to 2.1
     - 81 s
   * - Six sign-off runs, two at a time
     - 161 min
   * - Reports on 1.1, 1.2, 2.0, 2.1 and 3.0, path classes
     - 12 min

Memory in use peaked at 46.7 GB of 47 GB, 1.6 GB available, at 22:39, while ``lpc-compact`` and ``lpc-4800-lp``
ran side by side (r21: 44.4 GB with ``lpc-4800-lp`` and ``lpc-4800``). The first pair holds the two largest
databases, and that margin is too thin to keep: the order of ``signoff-all`` should pair each of them with a smaller
release, which has not been tried.

CI (``.ci/run`` on a clean checkout of ``b2227b7`` with an empty HOME) ran beside this run's builds and passed in
9 min 31 s, with the four streams side by side: releases 565 s, grade 489 s, 2.1 496 s, 3.0 297 s.

``doc/reports/signoff_r26.txt`` has the digests, the verdicts and ``lpc-compact``'s check lines.
