Release 1.1: counter ECO
========================

Release 1.1 changes one behaviour of the register port on the routed database of release 1.0. The eleven event
counters saturate at 0xFFFF_FFFF instead of wrapping, a write to a counter's address loads it, and the ID register's
revision byte reads 0x02 (Interface, Register port). The change is carried as an ECO on 1.0's final layout, with its
own sign-off configuration, ``lpc-eco``, and spare cells for later metal-only changes are added in the same round.
Release 1.0 itself stays as it was: ``rtl/`` and ``tb/`` are unchanged, and ``make`` still rebuilds 1.0's database.

Sources
-------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/lpc_regs.patch``
     - The RTL change, in ``lpc_regs`` alone
   * - ``eco/lpc_tb.patch``
     - The testbench change (Verification, Release 1.1 bench)
   * - ``eco/design.json``
     - The design file of ``lpc-eco``: 1.0's, with ``lpc_regs`` and the bench taken from the patched copy
   * - ``signoff/lpc_eco.toml``
     - The sign-off configuration, with the locked limits of ``lpc``, a ``[frozen]`` table and the ECO's goals
   * - ``flow/eco_counters.tcl``
     - The ECO stage on 1.0's final database
   * - ``flow/eco_clock_loops.tcl``, ``flow/spares.tcl``, ``scripts/eco_overlaps.py``
     - Steps that the ECO stage runs
   * - ``views/1.1/``
     - LEF, Liberty at SS and FF, and both modes' SDC of 1.1

``make eco-src`` copies ``rtl/`` and ``tb/`` to ``build/lpc_eco/src`` and applies every patch in ``eco/`` there. The
patched RTL is synthesized with 1.0's script (``make eco-synth``). That netlist is the reference of sign-off's
equivalence check for 1.1, and it counts 68,428 cells and 19,723 registers, 25 more than 1.0.

The change in gates
-------------------

No tool computes a functional patch, and a copy of the resynthesized cones would replace 1.0's adders, whose gates
would then lose their loads and leave the frozen placement (review case E1). The ECO stage therefore adds the change
in front of 1.0's logic, built from flop outputs, which keep their register names:

- One ``AO221x1`` in front of each of the 352 counter D pins: D = sum and not load, or write data and load, or
  saturate. The 1.0 sum, already 0 under reset and COUNTER_CLEAR, stays on its net and drives the AO221.
- For each counter, the load select (the write decode of its address, buffered by a ``BUFx4``), its complement, and
  the saturation: counter_q[31:3] all ones, taken from the flops' complements by ``OR4`` cells and gated by no load,
  no clear and no reset, and the carry out of counter_q[2:0] plus the pending count, from two majority cells. The
  first term depends on clk_cfg flops alone, so the clk_mc to clk_cfg path gains the carry of three bits, one
  ``NOR2``, a buffer and the select (review case E3).
- The write and read decode, rebuilt from the request flops and the reset and hold bypass outputs of
  ``u_clocking``, because synthesis gave 1.0's decode no net that can be named.
- Bits 9:8 of ``reg_rdata`` on an ID read: an ``AND2`` and an ``OR2`` in front of the two flops.
- 25 write data flops for ``reg_wdata[31:7]``, which had no register in 1.0 (review case E2). Each is an ``SDFHx1``
  behind a ``BUFx2`` input buffer, as every data input has, on the clk_cfg leaf of its nearest clk_cfg flop with at
  most four new sinks a leaf. No clock cell is added or moved.

Sign-off's ``equiv`` and ``rtl`` checks prove the result equal, register by register, to the resynthesized netlist
and to the patched RTL.

Scan
----

The new flops join the two chains that pass through ``u_regs``: bits 7 to 19 go into chain 15 after
``u_regs.counter_q[9][19]``, among clk_cfg flops, and bits 20 to 31 into chain 12 after ``u_regs.pending_q[9][1]``.
Chain 12 holds clk_mc flops, so a lockup latch stands at each of its two changes of clock, as the stitch step puts
them (``scan_lockup_12_0`` and ``_1``). All 25 in chain 15 would have made the spread of lengths 2.03%. The chains
now hold 1,231 to 1,244 flops (1.05%), and the ECO writes its own chain list for the shift simulation.

Placement and routing
---------------------

New cells start at the mean of the cells that they connect to, each AO221 at its counter flop and each new flop
below its port, and the legalizer moves them into free sites while every 1.0 cell is held FIRM. The AO221 start
matters: at the mean of its inputs one landed 10 um from its flop, and the worst clk_mc to clk_cfg path lost 130 ps.
Hold repair shifts neighbours to make room for its buffers, so the 1.0 cells stay FIRM through it too. The stage
compares the place and size of every 1.0 cell with what it recorded and stops on any difference.

Repair touches new cells and nets only: the 1.0 cells and nets are dont_touch while it runs. Setup is not repaired,
because the sizing pass of the repair also took 1.0 cells. Hold repair added 50 delay cells on the 25 new input
paths, which start at ports with a minimum delay of 0.

Nets that are routed again (review case E4):

- every net that gained or lost a pin, with the new nets;
- every net with a wire or via on M1, V1 or M2 over a new cell, found by ``scripts/eco_overlaps.py`` in 1.0's DEF;
- the eight clk_mc leaf nets on which the router of 1.0 had closed ten M1 loops.

Clock loops
-----------

1.0's router reached ten clock-gate CLK pins (ICGx8DC, ICGx6p67DC and ICGx5p33DC) twice. The wire came down by a
VIA23 onto the pin's own M2 bar, and a short M2 stub along that bar ended in a VIA12 on an M1 finger of the same pin.
The cell joins its fingers to the bar by its own V1 cuts, so the metal formed a ring inside the cell, which the
router's own ring check cannot see and check_wiring can. ``flow/eco_clock_loops.tcl`` takes the nets that
check_wiring names, puts a V1 obstruction on each finger that crosses the bar away from the cell's own cuts, and
unroutes the nets. The route then enters each such pin on M2 alone. The obstructions are removed after routing, and
the ECO stage stops if check_wiring finds any fault. The router's summary has no uncounted loop any more.

Spare cells
-----------

``flow/spares.tcl`` adds 85 clusters of 12 cells (1,020 cells, 132.6 um2) after the new logic is placed. The
floorplan note (Spare cells) gives their contents, spacing and placement.

Sign-off configuration
----------------------

``lpc-eco`` includes the same locked limits as ``lpc``. It reads the patched copy through ``eco/design.json``, the
resynthesized netlist, and the ECO's final DEF and GDS. ``reg_wdata[31:7]`` are read now, so it no longer lists them
as unread inputs. The ``[frozen]`` table compares the final layout with 1.0's final DEF:

.. list-table::
   :header-rows: 1

   * - Item
     - Held
     - Excepted
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - Every port, its shapes, its edge and order, the die and core
     - Nothing
   * - ``clock_tree``
     - The tree's cells, their places and sinks
     - The 25 new write data flops (``u_regs.wdata_q*``), the two lockup latches of chain 12 and the 170 spare flops,
       whose clock pins are tied low
   * - ``placement``
     - No 1.0 cell moved or removed
     - Nothing. No cell of 1.0 is removed

Its goals bound what the change may do, from the patch's size:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 1,797
     - 677 cells of the patch, up to four delay cells on each of the 25 new input paths, and 1,020 spares
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - Nothing of 1.0 changes
   * - ``nets_rerouted``
     - 5,000
     - About 1,600 nets with a changed pin, about 950 over new cells, and as many again that the router moves while it
       repairs around them

Figures
-------

Run r11 (``runs/r11_record_eco.rst``) built 1.0 and the ECO from a clean checkout. The ECO stage's log:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells added
     - 1,747: 677 of the patch with the two lockups, 50 hold delay cells, 1,020 spares
   * - Counter D pins moved onto a select
     - 352
   * - Nets routed again
     - 2,591, of which 965 only because a new cell lies under their wires
   * - Clock loop nets
     - 8, with 56 V1 obstructions while they were routed
   * - check_wiring and the router's DRC after routing
     - 0 faults, 0 violations
   * - Flow timing (4 scenes, extracted)
     - setup 37.4 ps at SS and 248.5 ps at FF, hold 23.6 ps at SS and 7.1 ps at FF; 1.0 had 37.6, 243.7, 23.7 and 7.5

Run r12 (``runs/r12_release_eco.rst``) rebuilt the same layout from a clean checkout of ``792f45a``, and sign-off of
``lpc-eco`` ended SIGNOFF PASS under the release bars. It counted 1,747 cells added, none removed, resized or moved,
and 3,811 nets rerouted: the 2,591 that the stage unrouted and the neighbours that the router moved. The worst clk_mc
to clk_cfg path (review case E3) has +138.1 ps at SS and +271.2 ps at FF for setup, and +77.7 ps and +36.0 ps for
hold, on sign-off's parasitics; in 1.0 it had +172.8 ps of setup at SS. The path now ends through an AO221 at
``u_regs.counter_q[1][31]``, and the saturation cone is not the worst path into the counters.
