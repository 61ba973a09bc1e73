Release 2.1: power recovery on the DDR5-4800 grade
==================================================

Release 2.1 is the DDR5-4800 grade of release 2.0 at lower power. Its function, registers (ID 0x4C50_0320), clocks,
port budgets, outline, pins and pin order are 2.0's, and so are its bench and its limits, with one goal added: at most
130 mW from sign-off's power check at TT in the functional mode, over the whole run of the bench's workload
(``test=workload``, seed 1). Release 2.0 was signed off at 156.1 mW, and the die carries twelve blocks. Releases 1.0
to 2.0 stay buildable and signed off as they are.

Sources and build
-----------------

2.1's sources are the grade's patched copy with the power patches of ``grade/4800_lp`` on top, in a copy of their own
under ``build/lpc_4800_lp/src`` (``make lp-src``). There is one patch, ``lpc_macro_gates.patch``, and no bench patch.
``make lp-*`` runs the grade's make rules of ``tools/grade.mk`` with 2.1's folders and configuration
(``signoff/lpc_4800_lp.toml``), so 2.1 is built from synthesis to GDS by the same stage scripts, constraints and
settings as 2.0. One stage script changed for 2.1, the clock-tree script ``flow/cts.tcl``, and only in rules that
find nothing in 1.x or 2.0 (a clock gate that drives a macro clock pin). ``make signoff`` compares the rebuilt GDS of
1.0, 1.1, 1.2 and 2.0 with their committed digests, layer by layer, which shows that these rules leave every
earlier layout as it was.

Where the power goes
--------------------

``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` (``make power-breakdown``, part of the grade's
reports and of ``make signoff``) split the power of a routed database into classes. They read the same activity file
and typical parasitics as the last whole sign-off run of that database, compute each instance's power as sign-off's
power check does, and compare the total with that run's ``power_mw`` and ``macro_power_mw``, failing beyond 0.5 mW. A
macro clock pin's power is its transition density times the Liberty energy of an edge. A register clock pin's power is
worked out the same way, from the pin's own slews and the states of the pin's tables. ``make power-breakdown-demo``
shows the breakdown failing on an activity file without the macros' clock pins.

.. list-table:: Power at TT under the workload (mW)
   :header-rows: 1

   * - Class
     - 2.0 (r18)
     - 2.1 (r19)
     - Change
   * - Macros, assumed power (14 x 4.4 + 2 x 1.1)
     - 63.80
     - 63.80
     - 0
   * - Macro clock pins (18)
     - 58.13
     - 18.76
     - -39.37
   * - Macro data, address and enable pins
     - 1.73
     - 1.66
     - -0.07
   * - Clock tree buffers, inverters and the root mux
     - 4.97
     - 4.82
     - -0.15
   * - Clock gates
     - 0.24
     - 0.34
     - +0.10
   * - Register clock pins
     - 7.03
     - 7.02
     - -0.01
   * - Registers otherwise
     - 4.95
     - 4.82
     - -0.13
   * - Logic
     - 12.94
     - 12.73
     - -0.21
   * - Leakage (standard cells 0.22 and 0.21, macros 2.06)
     - 2.28
     - 2.27
     - -0.01
   * - Total, equal to sign-off's ``power_mw``
     - 156.05
     - 116.22
     - -39.83

The plan had estimated 63.8 mW assumed, about 58 mW on the macro clock pins, about 1 mW on their other pins and
about 33 mW in standard cells. The breakdown of 2.0 agrees on the first two (63.80 and 58.13 mW). The macros' other
pins draw 1.73 mW, and their leakage adds 2.06 mW that the plan did not count, so the standard cells draw 30.35 mW
rather than 33. Of the 19,726 register clock pins 86.9% were already behind a clock gate in 2.0.

Patches
-------

Macro clock gates (``lpc_macro_gates.patch``). The breakdown of 2.0 gives 58.13 mW to the 18 macro clock pins, which
are clocked in every cycle at 1.345 pJ an edge whether the macro is accessed or not. Each SRAM wrapper and each
register-file port now has a clock gate of its own (the project's clock gate wrapper), enabled by the access of that
port (ce_in for an SRAM, wen_in and ren_in for the two ports of a register file) and opened by scan_en as every
other gate is. A disabled cycle changes neither a macro's contents nor its read data, so the gate is transparent to the
function. The bench of 2.0 passes unchanged on 2.1 (four cycles a pair each way, write latency 7, second fetch 2), and
sign-off's ``equiv`` and ``rtl`` pass.

The clock-tree script moves each macro gate beside its macro's clock pin, 3 um outside the macro's halo, and inserts
a BUFx6f behind it before the tree is built (review case P1). The tree builder balances the gated macro branches with
the registers. After the timing repairs the macro clock pins are driven by BUFx8 and BUFx12f cells, with edges of at
most 31.7 ps at SS against the 74 ps limit, and arrive at 257 to 289 ps at SS, inside the registers' 250 to 291 ps.

.. list-table:: Macro clock pins under the workload (r19)
   :header-rows: 1

   * - Macros
     - Share of cycles clocked
     - Plan
     - mW each
   * - Staging banks 0 to 2
     - 0.425
     - two in four
     - 1.37
   * - Staging bank 3
     - 0.212
     - one in four
     - 0.69
   * - Compressed write buffer, both banks
     - 0.317
     - three in four
     - 1.03
   * - Reassembly banks 0 and 1 (lower half)
     - 0.397
     - two in four
     - 1.28
   * - Reassembly banks 2 and 3 (upper half)
     - 0.206
     - one in four
     - 0.67
   * - Return queue banks
     - 0.397
     - two in four
     - 1.28
   * - Register-file write ports
     - 0.198
     - one access a pair
     - 0.64
   * - Register-file read ports (state 0, state 1)
     - 0.301, 0.198
     - one to one and a half a pair
     - 0.97, 0.64

The workload keeps the compressed write buffer busy less than the plan assumed, so the gates save 39.4 mW against the
plan's 30 to 33 mW.

Register clock gating. The breakdown lists 16 register groups of 32 bits or more that are clocked in every cycle and
whose outputs change in at most one cycle in ten: the staging unit's ``forwardable``, ``live`` and ``full`` flags (64
bits each, 0.10 mW each), the read sequencer's ``outstanding`` (64 bits, 0.05 mW), and eleven event counters and the
read data of the register port (32 bits each, 0.01 mW each). Together they draw 0.47 mW on their clock pins, under
the 1 mW that calls for a change, so 2.1 adds no register gate. The 2,577 ungated clk_mc register clock pins draw
3.81 mW in all, mostly in narrow per-entry registers.

Clock tree. The tree's buffers draw 4.97 mW in 2.0, mostly switching on its wires, and 4.82 mW in 2.1. 2.1 does not
change the tree's structure: the target is met with 13.8 mW to spare, and fewer levels or larger clusters would slow
the tree's edges, which reach 68.0 ps against the 74 ps limit at SS in 2.0. It stays open.

Threshold voltage. The standard cells leak 0.22 mW at TT in 2.0, LVT and SLVT 0.11 mW each, under the 1 mW that calls
for a change, so 2.1 keeps 2.0's threshold-voltage plan. Its SLVT share is 6.89% of instances.

Enable paths and macro hold
---------------------------

The macro gate's enable must meet the gate's setup at the gate's own clock pin, which is earlier than the macro's
clock pin by the gate and its buffer. The project's path classes list the gate enables as a class of their own
(``make lp-path-classes``, setup at SS after placement and on the routed layout, hold at FF on the routed layout).

.. list-table:: Slack by path class of 2.1 (ps)
   :header-rows: 1

   * - Class
     - Setup at SS, placed, ideal clocks (r19)
     - Setup at SS, routed, sign-off's parasitics (r20)
     - Hold at FF, routed, sign-off's parasitics (r20)
   * - To macro clock gate enables
     - +108.0
     - +52.8
     - +68.8
   * - To SRAM and register-file inputs
     - +52.3
     - +59.3
     - +5.5
   * - clk_mc register to register
     - +39.9
     - +46.1
     - +7.9
   * - All paths
     - +39.9
     - +34.3
     - +5.5

The worst gate enable is the read port of the first register file, from ``replaying``. 2.0's worst enable of a macro
was a staging bank's ce_in from ``forward_read_pointer``, at +67.0 ps routed. In 2.1 that path reaches the bank's gate
at +103.2 ps, since the gate sits beside the macro's pins and its setup (about 43 ps) is less than the macro's derated
55 ps. The worst hold at a macro input is +5.5 ps at FF in this report, at a staging bank's data input, and +6.4 ps
in sign-off's ``slack`` check (r20), at a reassembly bank's data input, against 2.0's +6.5 ps. Both are estimates,
since the macros' views are typical only. The path classes time each corner in a session of their own with the
constraints' derates, and their worst setup at SS (+34.3 ps, a host input into an existing gate's enable) lies 5.7 ps
below sign-off's +40.0 ps on the same path.

What the saving rests on
------------------------

Every power figure is an estimate: the macros' power comes from their typical views alone, and the assumed 63.8 mW is
added to them whatever their activity. The macro gates' saving rests on those views charging the clock pin's energy
in every cycle, enabled or not. A compiled SRAM that cuts its own clock energy when it is disabled would save less
from the same gates. The activity is the bench's workload, whose mix of writes and reads sets each macro's duty, and
other traffic gives other duties.

RTL freeze
----------

2.1's RTL was frozen at commit ``642611e``, when run r19, a routed run with the macro gates, had non-negative setup
at SS and 116.22 mW by the breakdown. No other patch followed.
