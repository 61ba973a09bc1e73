Verification
============

The block is verified at its ports by one self-checking testbench, ``lpc_tb``, written from the interface
specification alone, and by a Python reference model of the access format and the ordering rules. The testbench
never looks inside ``lpc``. It drives the host, scheduler and register ports, plays the scheduler, and decides every
outcome from what it sent and what it saw at the ports.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tb/lpc_tb_pkg.sv``
     - Encoding tests, choice of the smallest enabled encoding, packing and unpacking, register map
   * - ``tb/lpc_tb.sv``
     - Clocks and divider model, host driver, scheduler model, register driver, scoreboard and port checks
   * - ``tb/lpc_tb_tests.svh``
     - The test sequences, included in ``lpc_tb``
   * - ``model/lpc_model.py``
     - Reference model: encodings, layout, flag, read rebuild, and the data each read must return
   * - ``model/test_lpc_model.py``
     - Unit tests of the model, ``python3 model/test_lpc_model.py``
   * - ``tests/cases/bench_encodings.txt``
     - Pairs with their expected encoding and access, written by ``lpc_model.py --vectors``
   * - ``tests/cases/bench_collisions.txt``
     - Scripted collision cases read by ``test=collisions``
   * - ``tests/cases/read_order_completion_pick.diff``, ``tests/cases/read_order_second_start.diff``
     - RTL edits that break the round robin among ready reads, to show that the bench fails on them
   * - ``tests/cases/reset_dfi_entry_position.diff``
     - RTL edit that loses one entry's place in the load order, to show that ``test=reset_dfi`` fails on it

The bench builds with ``verilator --binary --timing`` from the RTL files of ``design.json`` and the macro models in
``tb/models/``, and each run is one plusargs entry with ``+period_ns=`` added last.

Testbench structure
-------------------

Clocks
~~~~~~

``clk_mc`` is driven from ``+period_ns`` (0.909 ns by default). ``scan_en`` stays 0, because scan is covered by the
shift simulation, and ``test_mode`` is 0 outside the capture check below. ``clk_scan`` stays low unless ``+scan_ns``
gives it a period. It then drives the capture check and afterwards runs free and unrelated to clk_mc, which must
change nothing while ``test_mode`` is 0. clk_dfi and clk_cfg are divided inside the block, so the bench keeps its own
copy of the dividers, driven by the ``div_sync`` pulses that it sends, as the scheduler does. The copy follows the
specification: the pulse sampled at edge S makes clk_dfi rise at S+2, clk_cfg realigns to the phase of S+2 by
stretching (cycles of 5 to 7 clk_mc periods), and a pulse while the clk_dfi domain is in reset loads clk_cfg directly
(from release 3.1, only with ``rst_cfg_n`` asserted too). Every check of the scheduler and register ports runs on the edges of this copy, and two monitors tie the copy to the
block:

- ``sch_dfi_phase`` and ``reg_cfg_phase`` must toggle at every edge of their clock and never between edges, and every
  other clk_dfi and clk_cfg output must be stable between edges.
- No clk_cfg cycle may be shorter than four clk_mc periods, and no clk_dfi cycle shorter than two, outside a pulse
  in clk_dfi reset.

Every bench process acts at the falling edge of clk_mc. A transfer is resolved one tick later, from the outputs seen
before the rising edge and the inputs as that edge saw them, so a reset asserted between edges is seen by the bench
exactly as by the block.

Start state
~~~~~~~~~~~

The bench is built with ``--x-initial unique``, so the plusargs ``+verilator+rand+reset+2 +verilator+seed+N`` give
every register of the block, every word of the SRAM and register-file models and every uninitialised bench variable a
random value at time 0. Without them everything starts at 0. ``+random_start`` tells the bench that the start is
random. Power-on then holds all three resets for exactly the 64-cycle minimum of the interface, with ``div_sync``
pulsed in cycle 12, and the bench fails the run unless at least a quarter of the 894 output bits read 1 before the
first clock edge. Every output comes from a register, so these bits show the start state at the ports. Every run
prints the count.

Capture in test mode
~~~~~~~~~~~~~~~~~~~~

In the run with ``+scan_ns`` a capture check comes before power-on. ``test_mode`` is 1 from time 0 and ``scan_en``
is 0, so every register takes clk_scan and the resets go straight from their ports. The bench gives single clk_scan
pulses: three with all resets low, four with all released and three with all low again. After each pulse with the
resets low, every domain must show its reset values (``host_req_ready``, ``host_wdata_ready``, ``sch_wr_valid``,
``sch_rd_cmd_valid``, ``sch_dfi_phase``, ``reg_ack`` and ``reg_cfg_phase`` at 0). After each pulse with the resets
released, both phase outputs must toggle, and the host readies must be high after the fourth. ``test_mode`` then
returns to 0 while both clocks are low, and the normal power-on follows.

Host driver
~~~~~~~~~~~

Requests and write flits come from two queues that advance independently, so flits run ahead of, with or behind
their requests. Each channel can be throttled or held. ``host_rdata_ready`` follows a pattern: always high, random,
high with single-cycle drops, low with single-cycle pulses, runs of 1 to 12 cycles, held low, or high for a set
number of flits. Payloads are random while valid is low. Tags are unique among reads in flight, except in cases that
reuse a tag on purpose for reads of one pair.

Scheduler model
~~~~~~~~~~~~~~~

- Memory of accesses with their flags. An address never written returns flag 0 and zero data.
- A read command takes a copy of the memory at its acceptance, so accesses and commands to one address keep their
  acceptance order. Its data returns after a random delay of 3 to 22 clk_dfi cycles (at most 40 ns), one
  ``sch_rd_valid`` cycle for each command, in any order between ids and in order for one address.
- Readies follow the same patterns as the host credit. ``sch_rd_data``, ``sch_rd_flag`` and ``sch_rd_id`` carry
  random values while ``sch_rd_valid`` is low.
- ``rst_dfi_n`` drops the readies and ``sch_rd_valid`` at once and forgets every accepted command that has not been
  answered. One case lets the readies lag the reset by five clk_dfi cycles.
- Each id is tracked: idle, half 0 outstanding, waiting for its half-1 command, half 1 outstanding, or forgotten. A
  command that reuses an outstanding id, a half-1 command without a plain half 0 for the same pair, a half-0 command
  where half 1 is due, an id of 32 or more, and a reissue that is not the forgotten command all fail.
- In ``test=collisions`` it also sends returns for idle ids, which the block must drop.

Register driver
~~~~~~~~~~~~~~~

A request is raised on a clk_cfg edge, held until ``reg_ack``, kept through the ack cycle and dropped in the next
cycle, with a gap of 0 to 2 cycles before the next request. While ``reg_req`` is low the fields are random, and half of
the time they name a write or read of a mapped register, which the block must ignore. That choice draws from a
generator of its own, so the other random draws of a run are as they were. The driver fails an ack without
a request, an ack of two cycles, non-zero read data on a write ack, and a request without an ack after 64 clk_cfg
cycles. Every read is checked against the register model.

How the scoreboard decides
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - Read data
     - The expected pair is copied when the read is accepted: the data of the last write to the pair accepted before
       it, else what the scheduler memory rebuilds for the pair (zero if never written). Each flit is compared with
       its 32 bytes, flit 0 first, under the read's tag, with no flit of another read in between.
   * - Write accesses
     - The accesses of each pair must be those of its writes in acceptance order. A compressed access must equal the
       bench's own packing of the pair, decode to the pair, carry the id in its header and in flag bits 3:0, and have
       flag bits 7:4 at 0. A plain pair must arrive as half 0 then half 1 with flag 0. Ids 7 to 15 fail.
   * - Encoding choice
     - The id must be the smallest enabled fitting encoding under a setting that could have been in effect while the
       pair entered the compressor: any setting from its register request until three clk_cfg cycles after the ack of
       the next change, within the span from the pair's request and last flit to its first access.
   * - Transfers
     - Every request, flit, access, command and return is counted. A lost or doubled transfer shows as a data or
       order failure, and every run ends only when every read has returned and every write has reached the scheduler.
   * - Valid and payload
     - Host return, write access and read command outputs must hold valid and payload while ready is low, except
       across a reset of their own domain.
   * - Order of ready reads
     - A read joins a list when the scheduler returns its plain half 0 (half-1 command due) or its last needed half
       (return due), in the order of those returns, one a clk_dfi edge. At each accepted half-1 command and at the
       first flit of each return, the reads of that kind listed before it count as passed. For each of them the
       distance ``(its id - passing id) mod 32`` must fall with every pass and never be 0, so no read passes it twice
       and at most 31 pass it. A return is matched to its read by pair, and while another read of the pair is out the
       reads of that pair leave the list. Reads that ``rst_mc_n`` dropped are not listed, and the list is emptied at
       ``rst_mc_n`` and ``rst_dfi_n``, after which replays go first. Half-1 commands are also held to their start:
       the search begins at the id after the last half-1 command, so no read listed before the taken one may lie
       between that start and the taken id. The start is known only from the command of a listed read. Any other
       half-1 command (one issued again after ``rst_dfi_n``, one picked before a reset, or one of a dropped read)
       leaves it unknown until the next.
   * - Latency
     - Write: clk_mc cycles from the edge of a pair's last flit (request already taken) to the edge after which its
       first access shows. Second fetch: clk_dfi cycles from the edge that returns a plain half 0 to the edge after
       which its half-1 command shows.
   * - Counters
     - Each event is logged with its earliest and latest time. A read of a counter must lie between the events that
       are certainly counted (after the last clear, at least three clk_cfg cycles before the request) and the events
       that may be counted, including pairs still in flight. FORWARDED_READS must equal the reads less the first-half
       fetches when the block is idle and the last clear was taken idle.
   * - Registers
     - Reset values, read-only and unmapped addresses, masks of ENCODING_ENABLE and CONTROL, COUNTER_CLEAR, and
       STATUS.DIV_SYNC_ERROR, which must be set 60 cycles after an out-of-phase pulse with clk_dfi out of reset and
       stay clear otherwise.
   * - Resets
     - With E1 the first edge after the assertion: readies and ``reg_ack`` low from E4 until E5', ``sch_wr_valid``
       and ``sch_rd_cmd_valid`` low from E4 of ``rst_dfi_n``, ``host_rdata_valid`` low from one cycle after E5 of
       ``rst_mc_n``, phase outputs at 0 from E5 and first at 1 in the cycle after E5'.
   * - Channel reset
     - Writes in flight become orphans: their accesses may still arrive, in order, or never. Once the block is idle
       the pairs take what reached the scheduler, which must rebuild from halves that were written, and every pool
       pair is read back. Commands that the clk_dfi side sends for dropped reads are accepted, and their ids may not
       be reused until their data returns. Traffic leaves the pairs of dropped reads alone until then.

Runs
----

The Python model writes the encoding vectors, which ``test=encodings`` first checks against the bench's own encoder,
so the two implementations of the format are kept in step.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Plusargs
     - Covers
     - Review cases
   * - ``+test=workload +seed=1``
     - One write and one read offered every four cycles for 3,000 cycles after a 600-cycle warm-up, half of the pairs
       compressible over every encoding, 10% of the reads to recent writes. Prints ``write_cycles_per_pair`` and
       ``read_cycles_per_pair``. Gives the activity for power.
     -
   * - ``+test=latency +seed=1``
     - Single writes of every encoding and plain pairs at the four clk_cfg phases, and plain reads at a fixed 3-cycle
       scheduler delay. The only run that prints ``write_latency_cycles`` and ``second_fetch_cycles``.
     -
   * - ``+test=encodings +seed=2``
     - The model's 110 vectors under 14 settings of CONTROL and ENCODING_ENABLE, delta range ends and wrap-around,
       read back. Accesses placed in the scheduler memory for every encoding, some with a spoilt header, plain halves
       with undefined flags 7 to 15, pairs never written. Near misses in every word position: a bit flipped in the
       top, middle or low part of one word of a zero or repeated pair, and one delta a step past either end of its
       range. Settings changed under traffic.
     -
   * - ``+test=collisions +seed=2``
     - The cases of ``bench_collisions.txt``, the eight cases of the protocol models (``tests/cases/ordering_*.txt``),
       a half-0 command left unanswered while 40 reads queue behind it and then issued again after ``rst_dfi_n``. A
       read and then a plain write of one pair, with the read in each of the 32 entries in turn, once for a pair and
       once for its complement, where the scheduler must not see the write before the read's half-1 command. Random
       traffic on six pairs under bursty readies with returns for idle ids, and 12 returns for ids with no command
       while idle.
     - R1, R4, R6, S1, S2, S4
   * - ``+test=forwarding +seed=4``
     - Return queue full under a credit stall, two reads hitting one slot, the slot's write accepted and 72 writes to
       other pairs, then reads that follow a write by 0 to 31 cycles while other writes reuse slots. Three rounds of
       64 writes with ``sch_wr_ready`` low and a read of each, which must all be answered from staging before the
       ready rises, so every slot forwards and must be free again for the next round.
     - R2, S1
   * - ``+test=ready +seed=5 +scan_ns=10``
     - The capture check in test mode before power-on. Mixed traffic on 24 pairs under six sets of patterns at
       ``host_rdata_ready``, ``sch_wr_ready`` and ``sch_rd_cmd_ready``: random, single-cycle drops, single-cycle
       pulses, bursts, and mixtures. ``clk_scan`` runs at 100 MHz throughout with ``test_mode`` at 0. Then reads
       ready together: 400 reads of fresh pairs, 80% plain, under a bursty ``sch_rd_cmd_ready`` with scheduler delays
       of 8 to 22 cycles, and 300 reads, half plain, under a bursty ``host_rdata_ready``. The run fails unless some
       read is passed three times in each part of the check.
     - R3
   * - ``+test=reset_mc +seed=6 +random_start +verilator+rand+reset+2 +verilator+seed+6``
     - From a random start. ``rst_mc_n`` alone for 8 cycles in mid-traffic at each of the four clk_mc phases of a
       clk_cfg cycle, with the scheduler's ready stalled 40 cycles ahead so that the port and skid registers of the
       clk_dfi side hold two commands and two accesses; a read and a write in the first cycle after the release;
       read-back of every pair.
     - R5, R6, R7, S4
   * - ``+test=reset_dfi +seed=7 +random_start +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start. ``rst_dfi_n`` alone for 8 clk_dfi cycles at each phase, with read commands outstanding
       (the run prints how many and fails on none), long scheduler delays, traffic going on, and a read and a write in
       the first cycle after the release. Then ``rst_dfi_n`` once for each of the 32 ids while its half-0 command is at
       the scheduler under 40 ns delays, so that every entry must issue its command again.
     - R5, R6, S2
   * - ``+test=reset_cfg +seed=8 +random_start +verilator+rand+reset+2 +verilator+seed+8``
     - From a random start. ``rst_cfg_n`` alone for 8 clk_cfg cycles at each phase, after non-default settings, under
       traffic; a register read in the first clk_cfg cycle after the release; every register and counter afterwards.
     - R5
   * - ``+test=reset_all +seed=9 +random_start +verilator+rand+reset+2 +verilator+seed+9``
     - From a random start. All three resets at their minimum lengths together at each phase, and once with the
       releases in reverse order; accesses after each release; read-back and every register.
     - R5, R6, R7
   * - ``+test=div_sync +seed=1``
     - Pulses in phase, out of phase for both clocks (clk_cfg cycles of 5 and 7), and in phase for clk_dfi alone
       (clk_cfg cycle of 6), six rounds under write-heavy traffic and constant register writes with read-back;
       STATUS set and cleared; an out-of-phase pulse inside ``rst_dfi_n`` that must not set it.
     - R8, S3
   * - ``+test=registers +seed=10``
     - Reset values, every register and counter, writes to read-only and unmapped addresses, counters read while
       they move, COUNTER_CLEAR idle and under traffic.
     - S3

Scripted cases
~~~~~~~~~~~~~~

``bench_collisions.txt`` holds one command a line, ``#`` starting a comment:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - Effect
   * - ``case NAME``
     - Starts a case with fresh pairs
   * - ``write P KIND``, ``read P [tag N]``
     - Queue writes or reads of pair ``pN`` or pairs ``pA-pB``
   * - ``preload P KIND``
     - Place the pair in the scheduler memory
   * - ``hold requests|flits on|off``
     - Hold back one host channel
   * - ``ready wr|cmd|rdata PATTERN``
     - ``on``, ``off``, ``random``, ``pulse_low``, ``pulse_high`` or ``bursts``
   * - ``delay MIN MAX``
     - Scheduler return delay in clk_dfi cycles
   * - ``wait N``, ``quiet``
     - Wait cycles, or until every transfer is done

Kinds are ``plain``, ``zero``, ``repeat``, ``base8-delta8``, ``base2-delta4``, ``base4-delta8``, ``base8-delta16`` and
``mixed``. The cases of the protocol models need exact timing (a return in a given cycle before a reset, a credit for
four flits, a held answer), so they are tasks in ``tb/lpc_tb_tests.svh``, one for each file.

Results
-------

All twelve runs pass on the RTL of this tree in the sign-off bench check, in 2.6 s together (0.05 to 0.88 s a run).
Run straight from the same build, each of the twelve tests also passes with seeds 1 to 12 from a zero start, and the
four reset tests with seeds 1 to 12 from random starts (simulator seeds 21 to 32). With the tests of the second
mutant draw, ``collisions``, ``ready``, ``reset_mc``, ``reset_dfi``, ``reset_all`` and ``registers`` also passed with
seeds 13 to 40 from a zero start, and the three reset tests among them with seeds 13 to 40 from random starts
(simulator seeds 33 to 60). The four reset runs of the list start from random states with seeds 6 to 9, which set
429 to 450 of the 894 output bits before the first edge. The other eight runs start from zeros on the RTL.

At gate level the sign-off gatesim check runs every run on the synthesized and the final netlist from three random
starts and from all ones, and its start options come after the plusargs, so they replace those of the reset runs.
In sign-off run r09 all 24 passed, each from three random starts and from all ones, on the bench as it was before the
tests of the second mutant draw. The gate-level runs of the present bench, among them the capture check in test mode,
have not been made.

Coverage and mutants come from the sign-off command over all twelve runs (``signoff run --only
design,bench,coverage,mutants`` on this tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``write_cycles_per_pair``
     - 4.00
     - 4.0
   * - ``read_cycles_per_pair``
     - 4.00
     - 4.0
   * - ``write_latency_cycles``
     - 7
     - 12
   * - ``second_fetch_cycles``
     - 2
     - 6
   * - Line coverage
     - 100 % (761 of 761)
     - 90 %
   * - Branch coverage
     - 100 % (388 of 388)
     - 90 %
   * - Mutants caught, all modules
     - 30 of 30
     - 26
   * - Mutants caught, control logic
     - 20 of 20
     - 14

No coverage exclusion is used.

Before the order check two mutants survived (29 of 30 and 19 of 20 caught), both changing only which of several
ready reads goes first: bit 29 of the upward search in the completion pick stuck at 0, and the start of the half-1
pick moved in the cycles without a pick instead of at each pick. ``test=ready`` now catches both. The same two edits,
made by hand in a copy of the RTL (``tests/cases/read_order_completion_pick.diff`` and
``tests/cases/read_order_second_start.diff``, applied with ``git apply``), fail ``test=ready`` as the mutants do, with
lines such as "read return of id 30 (pair 15e18311) passes id 29, ready earlier, from 31 ids below it after a pass
from 1 below (pass 24)" and "half-1 command of id 5 (pair 2efcae36) passes id 2, ready earlier, from 29 ids below it
after a pass from 26 below (pass 3)". The completion edit also fails ``test=collisions``. Under the completion mutant
id 29 was passed 148 times, against the bound of 31.

Moving the reset runs to random starts let a third mutant survive: the position of entry 15 in the load order
recorded on reissues instead of first loads, so that ``rst_dfi_n`` skips its command. The zero start had caught it
by chance. The pass of ``rst_dfi_n`` over every id in ``test=reset_dfi`` was added for it, and the edit made by hand
(``tests/cases/reset_dfi_entry_position.diff``) fails that run from zero, all-ones and random starts with "not quiet
after 20000 cycles ... 1 forgotten".

The random start was also checked in a copy of the bench that reads the macro models at time 0. Seed 6 set 117,440
of 229,376 SRAM bits, 3,968 of 8,192 register-file bits and 47 of 105 bits of nine read-sequencer registers, and a
zero start set none. With ``rst_mc_n`` never asserted at power-on, ``test=reset_mc`` passed from a zero start for
seeds 1 to 24, and failed from a random start for one of 24 seeds (seed 4, read returns with a tag that no read had).

The throughput figures are taken at the host ports over the window, where a pair arrives every four cycles while the
block keeps up. If the lag from host to scheduler (writes) or from request to last flit (reads) grows by more than 24
cycles over the window, the figure is taken at the far side instead, and any figure above 4.0 fails the run.

The bench was checked against a behavioral stand-in for the block with faults put in one at a time: forwarding from
the older of two staged writes, a larger encoding than the smallest, writes released past an open read, the return
advanced on a registered credit, a counter doubled, no reissue after ``rst_dfi_n``, clk_cfg forced to S+2, readies one
cycle early after a reset, one bit of a packed access flipped, plain halves swapped, undefined flags decoded, the phase
output not reset, bit 0 of ENCODING_ENABLE kept, and data for an idle id taken. Every fault failed at least one run.
The Python tests include one that feeds the checks bad accesses and bad returns and expects each to fail.

Release 1.1 bench
-----------------

The bench of release 1.1 is ``tb/`` with ``eco/lpc_tb.patch`` applied, in the patched copy that ``make eco-src``
writes. It was written from the register port section of the interface note alone. It keeps the twelve runs, and
its counter reference changes:

- Each counter has a loaded value and a load window. A counter write, COUNTER_CLEAR and ``rst_cfg_n`` each load one.
  The window runs from the request to the ack plus four clk_mc cycles, as COUNTER_CLEAR's did in 1.0.
- A read must lie between min(loaded value + events surely counted since the load, 0xFFFF_FFFF) and min(loaded
  value + events possibly counted, 0xFFFF_FFFF). A read in a quiet block must have one exact value.
- ID reads 0x4C50_0220, and the random writes to the counters of 1.0's test now expect a load.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Run
   * - ID value, on every full register sweep
     - every run
   * - Load and read back all eleven counters with traffic stopped (random, inverted, all ones, zero), and writes to
       unmapped addresses that share a counter's low byte (0x0110, 0x0410, 0x1024, 0x8038, 0xFF1C)
     - ``test=registers``
   * - Each counter loaded 6 to 12 below the limit, stepped one event at a time to 0xFFFF_FFFF, read while 12 more
       events arrive, then loaded while saturated
     - ``test=registers``
   * - WRITE_PAIRS at the full write rate (4.00 clk_mc cycles a pair) read while it climbs to the limit and holds, and
       loaded 50 times while writes are counted
     - ``test=registers``
   * - Four back-to-back requests on WRITE_PAIRS and READ_PAIRS from 13 start values near the limit, at all four
       clk_cfg phases
     - ``test=registers``
   * - Random loads, half of them near the limit, and reads under mixed traffic
     - ``test=registers``
   * - COUNTER_CLEAR of saturated counters, at rest (exactly 0) and under traffic
     - ``test=registers``
   * - ``rst_cfg_n`` alone with all counters at or near the limit and traffic running, in each clk_cfg phase
     - ``test=reset_cfg``

On the patched RTL all twelve runs pass in 2.4 s together, and 2.9 s with the tests of the second draw below (in
``make eco-bench``). ``test=registers`` grew from 7,203 to 41,627 cycles. Coverage is 769 of 769 lines and 390 of 390
branches, and the mutant draw of sign-off catches 30 of 30 and 20 of 20 in control logic. Sign-off's ``gatesim`` runs
the same bench on the resynthesized netlist and on the ECO's final netlist.

A second draw (``--seed 2``) on the RTL of release 1.0 (``signoff run signoff/lpc.toml --only mutants --seed 2``)
caught 26 of 30 and 19 of 20 on the bench before the tests of this change. Four survivors came from the draw over
all modules and one from the draw in control logic:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Survivor
     - Caught by
   * - ``lpc_sram_64x256.sv`` line 11: clock pin of the macro of return queue bank 1 inverted
     - No run (see below)
   * - ``lpc_test_bypass.sv`` line 16: test input of the clk_cfg reset bypass inverted
     - The capture check in test mode, ``test=ready``
   * - ``lpc_read_seq.sv`` line 404: bit 12 of the pair address of entry 19 inverted
     - A read and then a plain write of one pair in each entry, ``test=collisions``
   * - ``lpc_read_seq.sv`` line 219: bit 1 of the next ``second_start`` stuck at 0
     - The start of the half-1 search, ``test=ready``
   * - ``lpc_regs.sv`` line 105: ``serve`` stuck at 1 in the write enable of ENCODING_ENABLE (control logic)
     - Mapped addresses in the register fields while ``reg_req`` is low, ``test=latency`` first

The inverted clock pin stays a survivor. The bank's inputs come from clk_mc registers and hold through the whole
cycle, and a bank is read again only after its last flit has been taken, so sampling at the falling edge changes no
port in a zero-delay simulation. Sign-off does not set it aside, because its analysis covers idle pins, unused reads
and inverted address bits, not a clock pin. The seed-2 draw on the tests of this change catches 29 of 30 and 20 of 20
in control logic, and the default draw on the same tests 30 of 30 and 20 of 20. The new tests are also in the 1.1
bench, since ``eco/lpc_tb.patch`` carries them unchanged.

Seven hand-made bad variants of the RTL patch stand in ``tests/cases/eco_bad_*.patch``, each to be applied in place
of ``eco/lpc_regs.patch``. Each was run with ``make eco-bench`` in a scratch copy and fails:

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing runs
   * - ``wrap``: the counters wrap
     - ``reset_cfg``, ``registers``
   * - ``write_ignored``: a write does not load
     - ``reset_cfg``, ``registers``
   * - ``limit_short``: the counters hold at 0xFFFF_FFFE
     - ``reset_cfg``, ``registers``
   * - ``carry``: bit 2 of the pending count is left out of the carry
     - ``reset_cfg``, ``registers``
   * - ``id``: the revision stays 0x01
     - all twelve
   * - ``load_while_counting``: a load in a counting cycle keeps the events
     - ``reset_cfg``, ``registers``
   * - ``clear_saturated``: COUNTER_CLEAR misses a saturated counter
     - ``registers``

Not checked in the 1.1 bench:

- Below the limit, that the events of the write's own clk_cfg cycle are lost. The specification gives only a largest
  counting delay, so those events always lie in the uncertain window. A variant that adds them to the written value
  passes ``test=registers`` and fails only ``test=reset_cfg``, where all ones plus the events wraps.
- A run stops at 20 errors, so a variant caught early does not reach the later sections.
- Misaligned counter addresses.
- A quiet read of WRITE_PAIRS after the full-rate run is expected to be exact, although a load under traffic leaves
  the events of its window uncertain. In a trial of this change whose random draws had moved the traffic,
  ``test=registers`` failed there with "counter at 00000010 read when quiet, but the bench expects fffffff6 to
  fffffffc". The present draws pass.

Release 1.2 bench
-----------------

The bench of release 1.2 is the 1.1 bench with ``eco/1.2/lpc_tb.patch`` applied on top, in the copy that ``make
metal-src`` writes. It was written from the register port section of the interface note, without the RTL. It keeps
the twelve runs, expects ID 0x4C50_0320, and adds a reference of STATUS.COUNTER_SATURATED that is updated at every
clk_cfg edge from the counter reference and from what the bench writes and reads:

- The bit may be 1 once the upper bound of any counter has reached 0xFFFF_FFFF since the bit was last written with 1
  or reset.
- It must be 1 for every request raised from the edge at which a counter surely holds the limit (lower bound at the
  limit, load window closed) while no write or COUNTER_CLEAR that could load it waits for its ack. A load of
  0xFFFF_FFFF, a counter read of 0xFFFF_FFFF and a STATUS read of 1 make it 1 for every later request.
- A write of 1 to bit 1 drops both and takes them again from the counters. Counter loads and COUNTER_CLEAR leave the
  bit, and ``rst_cfg_n`` clears it.
- Every STATUS read is checked against it, bits 31:2 must read 0, and bit 0 keeps its 1.1 rule. The directed checks
  below also compare STATUS with a fixed value.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Run
   * - ID value 0x4C50_0320, on every full register sweep
     - every run
   * - Each of the eleven counters loaded with 0xFFFF_FFFF: the next request reads bit 1 set, a write of 0x2 while
       the counter holds the limit reads 1 again, a load below the limit keeps the bit until 0x2 is written, and a load
       of the limit followed at once by a load below it or by COUNTER_CLEAR leaves the bit set until 0x2 is written
     - ``test=registers``
   * - Each of the eleven counters counted by events from two below the limit: bit 1 clear at one below, set at the
       limit, set again after a write of 0x2, clear after a load of 0 and a write of 0x2
     - ``test=registers``
   * - A STATUS read taken at the first clk_cfg edge at least four clk_cfg cycles after the host request that brings
       WRITE_PAIRS or READ_PAIRS to the limit, with that request in each of the four clk_mc phases, reads bit 1 set
     - ``test=registers``
   * - Write and COUNTER_CLEAR in the cycle in which the counter first holds the limit (sweep below), and a load of
       another counter at the same steps
     - ``test=registers``
   * - Both bits set, STATUS written with 0x0, bits 31:2, 0x1, 0x2, 0x3 and all ones, with and without a counter at
       the limit (DIV_SYNC_ERROR from an out-of-phase ``div_sync``)
     - ``test=registers``
   * - Random loads near the limit, COUNTER_CLEAR, writes of 0x2 and reads of STATUS and the counters under traffic
     - ``test=registers``
   * - ``rst_cfg_n`` at the minimum length with traffic running and counters at the limit, at four clk_mc phases,
       twice with the port idle and twice with a read waiting for its ack. The request queued before the release is raised at the first
       clk_cfg edge after it, and STATUS reads 0
     - ``test=reset_cfg``
   * - ``rst_cfg_n`` at the minimum length at rest with one counter at the limit and the port idle. The first request
       after the release (STATUS or the counter) and the second both read 0
     - ``test=reset_cfg``

The sweep finds the cycle of the write through the ports, although the specification gives only a largest counting
delay. The counter is loaded one below the limit and bit 1 is cleared. A write (of 0x100 to 0x10FF) or COUNTER_CLEAR
is raised at a fixed clk_cfg edge, and one host request that counts on the counter is taken at a clk_mc edge from 16
cycles before that edge to 15 after. Each step ends in one of three outcomes: the written value with bit 1 set (the
counter held the limit in a cycle without the write), the written value with bit 1 clear (it first held the limit in
the write's cycle, or the event fell in that cycle and was lost), or the written value plus one with bit 1 clear. In
each of the four clk_mc phases the steps must run set, clear, counted, with exactly two clear steps, which are the two
clk_cfg cycles that the specification names. On the patched RTL both sweeps give the same 32 steps::

    SSSSSSSSSSSSSSSCCCCCCCCNNNNNNNNN

that is, set when the host request is taken 16 to 2 clk_mc cycles before the register request is raised, clear from
1 before to 6 after, and counted from 7 after. A load of another counter at the same steps leaves bit 1 set at every
step.

A register request that waits for its ack when ``rst_cfg_n`` is asserted is dropped by the driver if the ack is still
missing at E4, and one acked between the assertion and E4 is not checked, because the reference already holds the reset
values. In ``test=reset_cfg`` two resets meet a waiting read, and both reads were acked before E4.

On the patched RTL all twelve runs pass in 4.8 s together (``make metal-bench``), with ``test=registers`` at 74,138
cycles and ``test=reset_cfg`` at 11,562. Coverage is 779 of 779 lines and 394 of 394 branches, and the mutant draw of
sign-off catches 30 of 30 and 20 of 20 in control logic. One mutant of an earlier draft of this bench survived (bit 1
of the STATUS write data stuck at 1 in the clear of bit 1), and the writes of 0x0, bits 31:2 and 0x1 with no counter
at the limit were added for it.

A second draw (``--seed 2``) caught 29 of 30 and 20 of 20. Its survivor lies in 1.0 logic (the clock pin of a
return-queue SRAM), and no test was added for it.

On the 1.1 RTL (``eco/lpc_regs.patch``, ``eco/lpc_tb.patch`` and this patch in a scratch copy) all twelve runs fail
on the ID. With the bench's ID set back to 0x4C50_0220 there, ``test=registers`` and ``test=reset_cfg`` fail
(COUNTER_SATURATED reads 0 where a counter held the limit) and the other ten pass.

Not checked in the 1.2 bench:

- The sweep covers WRITE_PAIRS and READ_PAIRS only. The other nine counters reach the limit by events at rest, one
  event at a time, so a write in their first cycle at the limit is not hit.
- That the bit is not set early. The bench holds the bit to the latest times that the specification gives.
- The sweep's count of two clear steps in each phase assumes that an idle block counts a host request with the same
  delay at every step.
- A counter read as the first request after ``rst_cfg_n`` with traffic running is held to the counter reference, not
  to 0, because events after the release may be counted before the read is taken.

Release 2.0 bench
-----------------

The bench of release 2.0, the DDR5-4800 grade, is the 1.2 bench with ``grade/4800/lpc_tb.patch`` on top, in the copy
that ``make grade-src`` writes. The sign-off command runs it at the grade's clk_mc of 0.833 ns (``+period_ns=0.833``),
with all twelve runs of 1.2. The scheduler model bounds its round trip at 40 ns of the run's period,
``$rtoi(40 / (2 x period))`` clk_dfi cycles, which the bench of release 1.0 already computes: 24 cycles (39.98 ns)
at 1.666 ns, against 22 at 1.818 ns. The 40 ns is the DRAM's round trip, which sizes the address match and does not
shrink with the clock. The patch prints the bound at the start of each run and changes nothing else, so each log
shows the bound that it ran with::

    scheduler round trip at most 24 clk_dfi cycles, 39.984 ns

On the grade's RTL, which is 1.2's, all twelve runs pass (``make grade-bench``). ``test=workload`` measures 4.0 read
and 4.0 write cycles a pair, and ``test=latency`` a write latency of 7 clk_mc cycles and a second fetch of 2 clk_dfi
cycles, the figures of 1.2 in cycles. The workload's returns never waited past the bound. Coverage is 779 of 779
lines and 394 of 394 branches, the mutant draw catches 30 of 30 and 20 of 20 in control logic (run r17 and CI), and
the second draw (``signoff run signoff/lpc_4800.toml --only design,mutants --seed 2``) catches 29 of 30 and 20 of 20.
Its survivor is the one of 1.0 and 1.2, the clock pin of a return-queue SRAM (Not checked), and no test was added for
it. The set-wins priority of STATUS bit 1 stays out of the bench's reach, as in 1.2.

Release 2.1 bench
-----------------

Release 2.1 has no bench patch: its bench is 2.0's, locked, in the copy that ``make lp-src`` writes. On 2.1's RTL,
with a clock gate in front of every macro clock pin, all twelve runs pass (``make lp-bench``) with 2.0's figures: 4.0
read and 4.0 write cycles a pair, write latency 7, second fetch 2. Coverage is full and the mutant draw of sign-off
catches 30 of 30 and 20 of 20 in control logic (run r20 and CI). The second draw (``signoff run
signoff/lpc_4800_lp.toml --only design,mutants --seed 2``) catches 30 of 30 and 20 of 20, with two others proved
equivalent. Its draw at the return-queue SRAM's clock pin, the survivor of 1.x and 2.0, now lands on the gate's
output, where an inverted clock also changes the cycles in which the macro is clocked, and ``test=latency`` catches
it. A mutant that holds a macro gate open (enable stuck at 1) was not drawn. It would change only the pins of an idle
macro, whose model neither writes nor changes its read data when ce_in, wen_in or ren_in is low, so the bench could
not catch it. A gate whose output stands still is caught: in the second draw, the write clock of a register file
stuck at 1 fails ``test=latency``.

Release 3.0 bench
-----------------

Release 3.0 has no RTL or bench patch: its sources are 2.1's patched copy, made again by ``make compact-src``, and
CI's last step shows the two copies equal by their SHA-256 digests (27 files). CI therefore runs the bench, coverage
and mutants once, under 2.1's configuration, and 3.0's stream runs only its flow and floorplan checks. The sign-off
of ``lpc-compact`` runs the bench, coverage and mutant draw again on 3.0's copy, and its gate-level simulation on
3.0's final netlist (run r25: twelve runs with 2.1's figures, 779 of 779 lines and 394 of 394 branches, 30 of 30
and 20 of 20 mutants).

Release 3.2 bench
-----------------

Release 3.2's bench is 3.1's with ``grade/3.2/lpc_tb.patch``. ``+then`` now takes a comma list, so the new test runs
in the ``div_sync`` run after ``div_sync_dfi_reset``, and the bench keeps its twelve runs and seeds.

- ``test=div_sync +then=div_sync_dfi_reset,div_sync_cfg_reset``. In ``div_sync_cfg_reset``, ``rst_dfi_n`` is held
  while register reads and writes of ENABLE, CONTROL, ID and an unmapped address run back to back. ``rst_cfg_n`` is
  asserted at each of the four clk_mc offsets within a clk_cfg cycle, and ``div_sync`` is pulsed once for each case
  with S on clk_cfg edge Ek of the reset, k from 1 to 7, or one clk_mc edge after it, never with S-2 before the first
  edge that samples ``rst_cfg_n`` low (53 cases). Each pulse must only stretch, and the shortest-cycle check stays on
  until the clear at E5. Requests keep coming up to E3. On 3.1's RTL 25 of the 53 cases fail, each with a clk_cfg
  cycle of 2 or 3 clk_mc periods, and five acks come one clk_cfg edge early. On 3.2's RTL none fails, with 37
  requests acked in the reset (26 reads checked against the values held) and 32 dropped.
- ``div_sync_dfi_reset`` now expects a stretch when ``rst_cfg_n`` changed two or three edges before S, and checks the
  load's boundary: with ``rst_cfg_n`` asserted 39 clk_mc edges before S the pulse stretches, and with 40 it loads
  directly. Each outcome shows in the first toggle of ``reg_cfg_phase`` after the release, at E5'.
- Every request taken while the clk_cfg domain runs, up to E2 of a reset, must be acked at the second clk_cfg edge
  after the edge that raised it (Interface, Register port), and a read acked in the reset must return the value held
  before it (CONTROL, ENABLE, ID, unmapped). STATUS and the counters are not checked there.
- The divider model loads clk_cfg directly only when the clk_dfi domain is in reset and ``rst_cfg_n`` was low at every
  clk_mc edge from S-39 to S-2, and it exempts the short cycle only up to S+2 and only while the clk_cfg domain is
  cleared. The power-on pulse is sampled at edge 40.
- The bench sees clk_cfg only through ``reg_cfg_phase``, so a short cycle in a cleared domain does not show, and one
  that ends at E5 shows only where ``reg_cfg_phase`` was 1 after E4, which the test sets in half the cases. The fault
  gives no wrong data in zero-delay simulation, so the test catches it by cycle length and ack timing. The check of
  reads acked in the reset has not been seen to fail.
- The four-state reset check pulses at cycles 20 and 44, the second after the power-on rule's 40 cycles. Without
  the pulses it fails on the netlist but passes on the RTL, since the simulator takes a change of a divided clock
  from 0 to x as a rising edge.

Release 3.1 bench
-----------------

Release 3.1's bench is 3.0's with ``grade/3.1/lpc_tb.patch``. The sign-off command allows twelve runs, so each new
test runs after an existing one in the same run: ``+then=NAME`` starts test NAME once the first has ended and the
block is quiet, with every check of both on.

- ``test=latency +then=credit_stall``. With ``host_rdata_ready`` low, 200 reads of distinct pairs that need one
  command each are offered one a cycle, and the scheduler answers in 2 to 6 clk_dfi cycles. Once the request port has
  been blocked for 256 cycles with nothing at the scheduler, the complete reads must be exactly 65 +
  ADDRESS_MATCH_DEPTH (Interface, Ordering and collisions), the depth read from the ID register. All 200 must then
  return with the usual checks. It runs once with zero pairs and once with encodings 1 to 6. On 3.0's RTL it fails
  with 87 complete reads against 97.
- ``test=div_sync +then=div_sync_dfi_reset``. With register traffic running, ``rst_dfi_n`` alone is asserted for at
  least 8 clk_dfi cycles four times, and ``div_sync`` is pulsed with S at each of the four clk_cfg offsets, with the
  shortest-cycle check on (no clk_cfg cycle below four clk_mc periods). The clk_cfg cycles across S come out at 6, 7,
  4 and 5 periods. Then, with ``rst_dfi_n`` low and S on a clk_cfg edge, ``rst_cfg_n`` is asserted or released two
  and three edges before S, and the bench checks the direct load or the stretch that edge S-2 decides. On 3.0's RTL it
  fails with a clk_cfg cycle of 2 clk_mc periods and a lost ack.
- ``test=ready +then=write_stall``. In 24 rounds, ``sch_wr_ready`` is held low while plain writes to fresh pairs
  arrive in bursts at the full flit rate, with idle gaps in which the compressor is ready and has nothing to load.
  Staging takes 64 pairs and the write buffer 32 of them, so the buffer's room count alone stops the loads. A few
  accesses are then let through at a time while more pairs arrive, which refills the buffer with pairs in the
  compressor, and every access and a read-back of every pair are compared. It was written for mutant 15 of run r29's
  draw (``compress_load`` counting idle ready cycles), and does not catch it: a trace of the mutant showed the buffer
  held at 62 rows at most, so the miscount only stops it early, which no port shows.
- The divider model loads clk_cfg directly, and exempts the short cycle around the pulse, only when the clk_dfi domain
  is in reset and ``rst_cfg_n`` was low at edge S-2. Every other pulse is modelled as a stretch.
- FORWARDED_READS. A read is counted as forwarded when it leaves the request buffer, which can be long after the host
  port took it, so a load of the counter may be followed by forwards of reads taken before it. The upper bound now
  adds every read that had not ended 12 clk_mc cycles before the load's request, and the exact check when quiet
  needs no such read. With the old bound the registers run of seed 10 failed on 3.1's RTL, whose timing differs, and
  seeds 8, 9, 11, 12, 18, 22 and 23 failed on 3.0's.
- The register traffic of ``test=div_sync`` stops on a flag of the module, since a process forked with
  ``join_none`` did not see a flag local to the task change. As a single test this never showed, because the run
  ended anyway. The ``div_sync`` run now ends at 6,396 cycles where it ended at 6,700.

Not checked
-----------

- That the compressed write buffer fills to 64 accesses. Staging holds every pair until the scheduler accepts it, so
  no port shows how full the buffer is. ``test=write_stall`` would show an overflow.
- Scan: ``scan_en`` stays 0, and ``test_mode`` is 1 only in the capture check, without traffic. The shift simulation
  covers the chains.
- The clock pin of an SRAM macro. A macro clocked on the falling edge passes every run.
- Unknown values: the simulator has two states. The four-state reset simulation covers control outputs after reset.
- Clock timing below a clk_mc period: edges are checked at clk_mc resolution only.
- That ``host_req_ready`` depends only on the request buffer, and never on the request shown.
- Which reads were forwarded: FORWARDED_READS is checked as a count, exactly only when idle.
- Unaligned register addresses, and the bits of CONTROL above bit 1 when written.
- Round trips above 40 ns, except where the scheduler's single data port must delay a return (counted and printed)
  and the command that ``test=collisions`` leaves unanswered until ``rst_dfi_n``.
- The order of half-0 commands, and that half-1 commands go ahead of them.
- In the order of returns, reads of a pair while another read of that pair is out.
- Resets shorter than the minimum lengths, and a second ``div_sync`` pulse within a realigning cycle.
- The power-on case with ``div_sync`` pulsed before the synchronizers have flushed (fewer than 12 cycles into reset).
- A random start for the eight runs other than the reset runs, on the RTL. Only gatesim runs them from random states.
- A new read, right after ``rst_mc_n``, of a pair whose dropped read still has its command in the clk_dfi port or skid.
  The bench cannot tell the two half-0 commands apart. In a trial of this change whose random draws had moved the
  traffic, ``test=reset_mc`` with seed 11 from a random start failed on it with "half 0 command ... whose half 1 is
  due", so traffic now leaves such pairs alone.

Six hand-made bad variants of the 1.2 RTL patch stand in ``tests/cases/metal_bad_*.patch``, each to be applied in place
of ``eco/1.2/lpc_regs.patch``. Each was run with ``make metal-bench`` in a scratch clone and fails:

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing runs
   * - ``limit_while_cleared``: a counter at the limit sets the bit in the cycle of its own write or COUNTER_CLEAR
     - ``registers`` (the sweep)
   * - ``no_reset``: ``rst_cfg_n`` leaves the bit
     - ``reset_cfg``
   * - ``id``: the revision stays 0x02
     - all twelve
   * - ``bit_position``: the bit reads in position 2
     - ``reset_cfg``, ``registers``
   * - ``clear_by_bit0``: a 1 in bit 0 clears bit 1
     - ``registers``
   * - ``not_sticky``: the bit follows the counters and is never held
     - ``registers``

A seventh variant, with the clear of a write of 1 winning over the set in the same cycle, passes the bench and is not
kept. It cannot be seen at the port: the port takes one request at a time and the next request is taken three clk_cfg
cycles after the write at the earliest, by when a counter that still holds the limit has set the bit again. The
priority that the specification gives is held only by sign-off's ``equiv`` and ``rtl`` checks, which compare the
sticky flop's next state with the RTL's.
