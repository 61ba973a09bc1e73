r27: make signoff-3.0 and make signoff-2.1 on their own
=======================================================

``make signoff-3.0`` and then ``make signoff-2.1``, one after the other, on run r26's checkout of ``b2227b7`` with
every database built, under the release bars at 8 jobs (``SIGNOFF_JOBS=8``), nothing else running beside them but
the editing of documents.

.. list-table::
   :header-rows: 1

   * - Target
     - Sign-off run
     - Reports
     - Path classes
     - Whole target
   * - ``make signoff-3.0``
     - 30 min, SIGNOFF PASS ``lpc-compact`` (31 checks)
     - 59 s, 15 of 15
     - 12 s
     - 31 min 16 s
   * - ``make signoff-2.1``
     - 39 min, SIGNOFF PASS ``lpc-4800-lp`` (31 checks)
     - 71 s, 15 of 15
     - 12 s
     - 40 min 50 s

Both found their databases up to date, so neither target rebuilt a stage, and the times are those of sign-off and
reports alone, as for ``make signoff-2.0`` in r18 (64 minutes at 4 jobs). From a clean checkout each would first build
1.0's layout, which its frozen check reads, and its own release, and that was not timed on its own. The figures
equal r26's.
