Run table
=========

``runs.csv`` has one row for each run of the layout that has a run record of the same name in this folder. The
record tells what was run and why. The row keeps the figures that we compare from run to run, so every column has
one meaning from r01 on. A field is left empty where the run did not take the figure, and a row whose figure could
not be brought to the column's meaning says so in its note.

Columns
-------

.. list-table::
   :header-rows: 1

   * - Column
     - Holds
     - Source
   * - ``run``
     - Name of the run
     - Run record
   * - ``commit``
     - Commit of the checkout that built or signed off the database
     - Run record
   * - ``stage``
     - Last step that the figures come from: ``place`` (placed database), ``route`` (the flow's layout through its
       timing ECO and finish), ``signoff`` (the sign-off command on that layout) or ``signoff-part`` (the sign-off
       checks named in the note)
     - Run record
   * - ``die_um``
     - Side of the square die in um
     - Floorplan, ``die_width_um`` of sign-off
   * - ``cells``
     - Standard-cell instances of the row's DEF, with fill, tap cells and macros left out
     - ``total`` line of ``scripts/slvt_share.py`` on the DEF, equal to ``placed_cells`` of sign-off
   * - ``setup_wns_ps``
     - Worst setup slack at SS in mode ``func``, in ps
     - Sign-off's slack check (``setup_slack_ns``) in ``signoff`` rows, the flow's own timing otherwise
   * - ``setup_tns_ps``
     - Total negative setup slack at SS, in ps
     - As ``setup_wns_ps``
   * - ``hold_wns_ps``
     - Worst hold slack, in ps, at FF once the clock tree is in, and on ideal clocks in ``place`` rows
     - Sign-off's slack check (``hold_slack_ns``) in ``signoff`` rows, the flow's own timing otherwise
   * - ``overflow``
     - Overflowed gcell edges at the end of global routing
     - Global route log of the flow
   * - ``drc``
     - Routing violations
     - Sign-off's routing check in ``signoff`` rows, the router's final count otherwise
   * - ``cell_area_um2``
     - Area of the same cells as ``cells``, in um2
     - ``cell_area_um2`` of sign-off
   * - ``utilization_l_pct``
     - Share of the L (core less the notch) taken by the cells and macros of the row's DEF, fill left out and taps
       in, in percent to one decimal
     - Figure "in this DEF" of ``scripts/check_floorplan.py``
   * - ``note``
     - Where a figure came from when the column leaves a choice, and what else the run showed
     - Run record

The row's DEF is the run's database at its stage: ``place.def`` for a ``place`` row and ``final.def`` for every
other row. Note that ``utilization_l_pct`` is never the floorplan's figure, which the floorplan check holds to the
target and prints first on the same line. Synthesis counts the 16 macros among its cells and sign-off's
``synth_cells`` does not (68,259 against 68,243 for 2.1 in r19 and r21), and neither count goes in ``cells``.

Adding a row
------------

Each release builds into a folder of its own, and its floorplan check reads 1.0's settings with those of the
release's settings folders that hold scripts:

.. list-table::
   :header-rows: 1

   * - Release
     - Flow folder
     - Settings besides ``flow/*.tcl``
     - Sign-off output
   * - 1.0
     - ``build/flow``
     - none
     - ``build/signoff/lpc``
   * - 1.1
     - ``build/lpc_eco/flow``
     - none
     - ``build/signoff/lpc-eco``
   * - 1.2
     - ``build/lpc_metal/flow``
     - none
     - ``build/signoff/lpc-metal``
   * - 2.0
     - ``build/lpc_4800/flow``
     - ``grade/4800/flow/*.tcl``
     - ``build/signoff/lpc-4800``
   * - 2.1
     - ``build/lpc_4800_lp/flow``
     - ``grade/4800/flow/*.tcl``
     - ``build/signoff/lpc-4800-lp``
   * - 3.0
     - ``build/lpc_compact/flow``
     - ``grade/compact/flow/*.tcl grade/4800/flow/*.tcl``
     - ``build/signoff/lpc-compact``

The ECO releases 1.1 and 1.2 take 1.0's floorplan (``build/flow/floorplan.def``) as ``--start-def``. For release 2.1,
``cells`` and ``utilization_l_pct`` come from these two commands, run from the top of the repository:

.. code-block:: sh

   FLOW=build/lpc_4800_lp/flow
   python3 scripts/slvt_share.py $FLOW/final.def
   python3 scripts/check_floorplan.py --def $FLOW/final.def --start-def $FLOW/floorplan.def \
     --chains $FLOW/scan_chains.txt --patch-settings flow/metal_route.tcl \
     $(for f in flow/*.tcl grade/4800/flow/*.tcl; do echo --settings $f; done)

``cells`` is the number on the ``total`` line of the first. In a ``signoff`` row it must equal ``placed_cells`` in
the configuration's ``report.json``, and a difference means that the DEF is not the database that was signed off.
``utilization_l_pct`` is the figure before "in this DEF" on the check's utilization line, here from r21's rebuild
of 2.1:

::

   ok    utilization of the L: 53.1% at the floorplan (34824 um2 of cells and macros, macros 22254 um2, L 65641 um2); 56.2% in this DEF (36879 um2, bounding box 41.0%); standard cells 31.1% at the floorplan and 36.2% in this DEF of the 40444 um2 outside the macros and their halos

For 3.0 we set ``FLOW`` and the settings from the table and add ``--utilization`` with ``COMPACT_UTILIZATION`` of the
Makefile and ``--notch-quarter``, as the release's own floorplan check does. These two options decide only whether
the check passes, never the figure. A miss reported by another line of the check does not change the utilization
line. Both scripts are single-threaded. On a final DEF the floorplan check takes about 25 s and 2 GB, and the
count a few seconds.

Older rows
----------

* r01 and r02 have no ``cells`` and r02 no ``utilization_l_pct``. Their placed DEFs were not kept, and the figures
  that the table held (synthesis's count and the floorplan's utilization) stand in their notes.
* r03, r05 and r06 count the final DEF's instances with taps and fill left out, which may include the 16 macros as
  r08 to r10 did before they were recounted. Their databases were not kept.
* r04 and r07 took no cell count.
* r08's cell area (14,558 um2) takes in the 7,672 tap cells (223.7 um2), where the same layout gives 14,334.4 um2 in
  r09. The records of r01, r02, r06 and r07 do not say which area they give.
* r19 has no cell area. Sign-off gave 14,401.6 um2 on the same database in r20.
