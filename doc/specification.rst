Tinsnips-LPC specification
==========================

Tinsnips-LPC is the line-pair compression controller of one DDR5 channel of the server CPU's memory controller. It
stands between the mesh stop and the channel's scheduler, and the die carries twelve of them. It stores a line pair
(two adjacent 64-byte lines) as a single 64-byte access when the pair compresses, so that a read of such a pair costs
one DRAM access instead of two. It is built flat in ASAP7 as one level, ``lpc``, at 1.1 GHz, with 16 SRAM macros. The
plan's estimate of about 50,000 standard cells came out at 68,098 after synthesis, with ADDRESS_MATCH_DEPTH at 32
(runs r01 and r02).

What is seen at the ports and registers, including the access format, the ordering outcomes and the resets, is in the
interface note (Interface of Tinsnips-LPC). This document gives the design behind it.

Release 1.1 changes ``lpc_regs`` alone: the event counters saturate at all ones and are loaded by a write, and the
ID's revision byte is 0x02. Saturation is taken from counter_q[31:3] all ones and the carry out of counter_q[2:0]
plus the pending count, with the load and clear select last, so the clk_mc to clk_cfg path gains little. The change
is a patch to this RTL, carried into the layout as an ECO (Release 1.1: counter ECO).

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Unit
     - Clock
     - Macros
     - Job
   * - ``lpc_host_if``
     - clk_mc
     -
     - Port registers and skid buffers of the three host channels, request and flit queues
   * - ``lpc_staging``
     - clk_mc
     - 4 x 64x256 (bank = flit)
     - 64 pair slots, pair directory, forwarding, write release in acceptance order
   * - ``lpc_compressor``
     - clk_mc
     -
     - The six encoding tests in parallel, choice of the smallest, 512-bit packer
   * - ``lpc_cwb``
     - clk_mc, clk_dfi port
     - 2 x 64x256 (bits 255:0, 511:256)
     - 64 accesses with flags, scheduler write port, resend after rst_dfi_n
   * - ``lpc_read_seq``
     - clk_mc, clk_dfi port
     - 2 x 64x64 two-port
     - Address-match entries, first and second-half commands, outstanding ids, read-data control
   * - ``lpc_reassembly``
     - clk_mc, clk_dfi port
     - 4 x 64x256 (0-1 half 0, 2-3 half 1)
     - One slot for each entry, so read data needs no ready
   * - ``lpc_decompressor``
     - clk_mc
     -
     - Expansion of an access to a pair, or the two plain halves
   * - ``lpc_return_queue``
     - clk_mc
     - 4 x 64x256 (bank = flit)
     - 64 pairs that absorb mesh credit stalls
   * - ``lpc_regs``
     - clk_cfg
     -
     - Register port, settings, status and counters
   * - ``lpc_clocking``
     - all
     -
     - Scan clock mux, dividers with divider sync, divider clock gates, reset synchronizers

The wrappers ``lpc_sram_64x256``, ``lpc_rf_64x64``, ``lpc_clock_gate``, ``lpc_clock_mux`` and ``lpc_sync`` hold every
macro, clock gate, clock mux and synchronizer. The project carries its own simulation models of both macros, because
the kit has none whose pins match the LEF views.

Write path
~~~~~~~~~~

A write request takes a staging slot at acceptance and enters the pair directory. Its four flits are written to the
four staging banks at the slot's row. The oldest unreleased write goes to the compressor once its flits are in and no
open read entry holds its pair. The compressor picks an encoding, packs the access and hands it, or the two plain
halves, to the compressed write buffer. The buffer sends it on the scheduler write port. A slot is freed once the
scheduler has accepted the pair's last access and no forward from the slot is pending.

The write buffer counts a pair as two accesses from its load into the compressor until it reaches the buffer's input
register, where its encoding is known. Its room flag counts the load of its own cycle, and the compressor's registered
ready can take one more pair before it sees the flag, so the flag is held while more than 62 rows are counted. The
buffer fills to 64 accesses of plain pairs and to 63 of compressed ones.

Read path
~~~~~~~~~

A read that finds its pair in the directory is answered from staging once the pair's flits are in. Otherwise it takes
an address-match entry, whose id is also its reassembly slot, and half 0 is fetched. The returned flag says whether
the pair was compressed. Only a plain pair gets a half-1 fetch, and half-1 commands win over new half-0 commands. A
complete slot goes through the decompressor into the return queue, which feeds the host read-return port.

The return queue counts a pair from its completion read or its forward until its last flit has left its bank. Its two
room flags count the completion read and the forward of the cycle that sets them, and a forward that meets a
completion read takes the last free row only when a second one is free too. The queue therefore fills to 64 pairs and
never past them, whatever the clk_dfi phase and however the reads and forwards fall.

Ordering rules
--------------

The ordering and replay rules are the main protocol of the block. They were model-checked before the read sequencer
was written (Ordering model). The rules are:

- Requests are processed in acceptance order, one at a time, so a read sees every write accepted before it.
- Only the youngest slot of a pair answers reads. A slot has a forwardable bit, and a new write to a pair already in
  the directory clears the older slot's bit.
- Each slot has a count of pending forwards. A directory hit increments it, and the forward decrements it after its
  fourth flit is read. A slot is freed only when the count is 0 and the scheduler has accepted its last access. A single
  bit would let a slot be freed while a second read still needs it.
- A read's fetch is open from the allocation of its entry until the last half that it needs has arrived at clk_mc (a
  compressed half 0, or half 1). A write is released to the compressor only when no open entry holds its pair.
  Closing the fetch at command acceptance would let a read that is issued again after rst_dfi_n combine half 0 of the
  old pair with half 1 of a newer write.
- No new entry can open for a pair while a write of that pair is in staging, because reads of that pair then hit
  staging. The release check at the head of the release order therefore sees every entry that the write must wait for.
- Writes are released, compressed and sent in acceptance order, so writes to one pair reach the scheduler in order.
- clk_dfi keeps an outstanding bit for each read id. It is set when a command is loaded into the command port register,
  and cleared by the returned data for that id or by rst_dfi_n. No entry is allocated while its bit is set, and data for
  an id that is not outstanding is dropped. Setting the bit only at acceptance would let a command that waits in the
  port register through rst_mc_n share its id with a new read.
- A slot is not freed at an edge where a directory hit counts a forward from it.
- An id is allocated only when its outstanding bit is clear and no returned data for it is still in the read-data port
  register or the decode stage. Otherwise an old read's data, returning after rst_mc_n, would land in the new entry.
- Every write acceptance reaches clk_mc, also when rst_dfi_n clears the port at the next edge. The write buffer rewinds
  only to its oldest access not accepted, so each access reaches the scheduler exactly once.
- After rst_dfi_n an entry issues its command again only once the clear has ended and every earlier returned access has
  reached the entry state. Returned data in the decode stage wins over the reissue of its entry.
- An acceptance at an edge where clk_mc is being cleared counts as orphan and is not reported.

Clocks
------

Structure
~~~~~~~~~

``clk_mc`` enters at the middle of the south edge and passes the root mux, which selects ``clk_scan`` in test mode. A
trunk takes the root north to the inner corner of the L, where the dividers sit. clk_dfi and clk_cfg are the root clock
with all but one pulse in two (or four) gated off, each by a clock gate that the divider state enables. Their rising
edges are therefore root edges, and their trees start from a gate like any gated clk_mc branch. The gates' test enable
takes ``test_mode``, so in test mode they pass every root pulse and the dividers are bypassed. A clock taken straight
from a divider register was rejected, because it lags the root by a register delay in a zero-delay simulation, where
its registers then sample clk_mc data of the same edge after it has changed. Every clk_dfi sink lies near the notch
edges, close to the divider gates, so the trunk to the inner corner stands in for the distance that clk_mc still
travels to the far corners of the L.

Divider sync
~~~~~~~~~~~~

The /2 divider goes low in the cycle after a sampled ``div_sync`` pulse, so a pulse out of phase stretches one low phase
by a clk_mc period. The /4 divider keeps a reference count that takes the pulse's phase at once. Its clock count waits
at the end of its low phase until the reference count reaches it, so a clk_cfg cycle can grow to seven clk_mc periods,
or eight with a second pulse in it, but never shrink below four. No clk_cfg cycle is then shorter than the register
port's 2.0 ns input delay needs. A pulse while the clk_dfi domain is in reset and the clk_cfg domain is held in reset,
as at power-on, loads the clock count directly. That gives the count a value from an unknown start too, which stretching
alone never would. The load times ``rst_cfg_n`` at clk_mc, through a synchronizer of its own and a 37-bit shift register
that fills with ones while the port is low. The clk_cfg domain's own reset registers would serve in hardware, but they
stay unknown in four-state simulation until clk_cfg has a value, which only the load gives it. From the first clk_mc
edge that samples the port low, E1 of the clk_cfg domain comes within eight clk_mc edges and E5 within 40, since a
clk_cfg cycle lasts at most eight clk_mc periods. So the load waits until ``rst_cfg_n`` has been low at 38 edges in a
row, S-39 to S-2, and the short cycle then starts at or after E5 and ends at S+2, well before E4' of a release. At other
times the clk_cfg domain may be taking register requests, so a pulse then only stretches. The dividers have no
functional reset, because a clk_mc reset alone must not stop clk_dfi and clk_cfg.

Units see the divider state as two clk_mc flags, ``dfi_edge`` and ``cfg_edge``, high in a clk_mc cycle that ends with a
rising edge of clk_dfi or clk_cfg. The units hand data between the domains on these flags. Every path among clk_mc,
clk_dfi and clk_cfg is timed at one clk_mc period, and the block has no multicycle and no false path among them.

Insertion budget
~~~~~~~~~~~~~~~~

Both clk_mc and clk_dfi aim at one mean insertion of about 340 ps from the clk_mc port at SS, each within 40 ps of it,
so that all clk_mc and clk_dfi sinks, SRAM clock pins included, fall in one 80 ps window. clk_cfg aims at the same mean
and must stay under 420 ps. The budget by segment at SS:

.. list-table::
   :header-rows: 1

   * - Segment
     - clk_mc
     - clk_dfi, clk_cfg
   * - Port to root mux output
     - 40 ps
     - 40 ps
   * - Trunk to the inner corner
     -
     - 90 ps
   * - Divider clock gate
     -
     - 50 ps
   * - Tree from the root or divider gate to the clock gates
     - 200 ps
     - 120 ps
   * - Clock gate and leaf nets
     - 100 ps
     - 40 ps
   * - Total
     - 340 ps
     - 340 ps

clk_mc gets no padding. Clock buffers are SLVT and clock nets run on M5 and above. SRAM clock pins hang on the register
tree and may sit early within the window, which saves hold buffers on the SRAM inputs.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - test_mode 0, scan_en 0
     - clk_mc 909 ps, clk_dfi and clk_cfg generated on the divider gate outputs
   * - ``shift``
     - test_mode 1
     - clk_scan 10 ns on every register

``scan_en`` is left free in ``shift``, so the same mode times both the shift paths and the capture paths on clk_scan.
Capture hold would otherwise go unchecked, and it is the case that differs most from ``func``, because the bypassed
dividers change the clock arrival of every clk_dfi sink against the clk_mc sinks.

Resets
------

Each domain's reset is synchronized by three register stages in its own domain, passed through one reset register of
the same clock, and then acts as a synchronous reset, because the kit's scan flops have no asynchronous reset. A
domain's ready outputs follow the last synchronizer stage and the reset register, so they are low in the cycle whose
closing edge clears the domain and rise only once it runs again. The first two stages each feed nothing but the next
stage. The interface note gives the minimum lengths and what each reset alone does. The design behind them:

- rst_mc_n alone clears every clk_mc buffer, entry and counter. The clk_dfi port registers are not reset by it. They
  finish the accesses and the command that they hold, with an orphan mark, so that their acceptance is not reported
  to the new clk_mc state. The outstanding bits keep every old id out of use until its data has returned.
- rst_dfi_n alone clears the port registers and the outstanding bits. The write buffer rewinds to its oldest
  unaccepted access, and every entry that waits for data issues its command again.
- rst_cfg_n alone clears the registers and counters. Every pair carries its encoding in its flag and header, so a
  change of settings never affects a pair in flight.

Pipeline and latency
--------------------

Both latencies end where the interface (Latency and throughput) ends them, at the edge that launches the access or
command onto the scheduler port.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_mc cycles
   * - Flit port register
     - 1
   * - Staging, banks 0 to 2 read while flit 3 is written and bypassed
     - 1
   * - Encoding tests, choice and packer
     - at most 5
   * - Write buffer, bypassed when empty
     - 1
   * - Wait for the next clk_dfi edge and port register
     - up to 2
   * - Total
     - at most 10, against 12

Second-fetch latency, in clk_dfi cycles: 1 into the read-data port register, 1 to read the entry state and decode the
flag, 1 for command arbitration, 1 into the command port register. That is 4 against 6.

Each stage carries at most one SRAM access or one 64-bit add and compare in a clk_mc cycle. The SRAM clock-to-output
time (218 ps in the typical view, 240 ps with the 10% derate of a typical-only view) leaves no room for logic before
the first register.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Pair and access address
     - 31 and 32 bits
     - 256 GiB a channel, in 128 B pairs
   * - Throughput
     - 35.2 GB/s each way
     - 128 B every 4 clk_mc cycles of 909 ps
   * - Address-match entries
     - 48 (32 to 56 accepted)
     - An uncompressed read holds its entry for two 40 ns round trips plus about 20 cycles, 108 cycles. At one read every
       4 cycles that needs 27 entries, so 32 is the floor and 48 leaves room for scheduler stalls
   * - Host port budget
     - about 470 ps inside
     - 909 - 410 - 27 ps, less OCV, so port registers stay within about 60 um of their pins
   * - Scheduler port budget
     - about 1,030 ps inside
     - 1818 - 730 - 55 ps at clk_dfi
   * - Register port budget
     - about 1,520 ps inside
     - 3636 - 2000 - 110 ps at clk_cfg
   * - Macro area
     - 22,250 um2
     - 14 x 1556 um2 + 2 x 234 um2
   * - Power
     - about 88 mW
     - 14 x 4 mW + 2 x 1 mW of macros plus about 30 mW of logic, about 1.4 W/mm2 over the L
   * - Static IR drop
     - 19 mV a rail
     - 3% of 0.63 V
   * - Hold at SRAM inputs
     - 55 ps at FF
     - 50 ps in the view plus the 10% derate; HB delay cells are allowed for it

The floorplan, power grid and bump assumption are derived in the floorplan note (Floorplan), and the scan chains in the
scan note (Scan).
