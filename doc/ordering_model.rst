Ordering model
==============

The ordering and replay rules of Tinsnips-LPC were model-checked in Murphi before the read sequencer RTL was written.
Two models cover them, both in ``model/murphi``. ``lpc_messages.m`` is the message protocol among the host, staging,
the read sequencer, the compressed write path and the scheduler. ``lpc_pipeline.m`` is the read sequencer and write
release pipeline, one clk_mc edge at a time, with its tables and port registers. The checker is rumur (Debian package
``rumur``), whose generated C is compiled with ``-O2 -mcx16``.

Both models run at the smallest size at which requests collide: two pairs, two writes, two reads, two staging slots
and two address-match entries, with one ``rst_dfi_n`` and one ``rst_mc_n`` among the events, at any time and in any
order. Pairs are a scalarset, so the checker treats the two pairs as interchangeable.

Running
-------

``make model`` runs both models on the specified protocol (and the Python reference model tests). ``make model-bugs``
builds one variant for each bug switch, runs it, and fails unless the checker reports an error for every one. Both
build into ``build/model`` and are not part of CI. ``MODEL_THREADS`` (4) sets the checker threads and ``MODEL_TIMEOUT``
(300 s) the limit for one run. A run that times out or ends without the checker's verdict fails.

Message model
-------------

Every unit is a set of state variables, and every message is a rule that fires when its source has something to send.
A message that the receiving state does not expect stops the run with an assertion.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - Host
     - Issues up to two writes (each chosen compressible or not) and two reads to either pair, and keeps, for every
       read, the newest write of its pair accepted before it
   * - Staging
     - Slots with pair, write, flits complete, forwardable bit, pending-forward count, and states staged, released and
       written. The directory is the set of allocated slots. Flits arrive in acceptance order. A forward reads its slot
       at any later time, which stands for any return queue stall
   * - Read sequencer
     - Entries with pair, read and the state issue half 0, wait half 0, issue half 1, wait half 1. Half-1 commands win
       over half-0 commands. The lowest free id whose outstanding bit is clear is allocated
   * - Write path
     - Release in acceptance order once no open entry holds the pair. The compressor emits one access or two plain
       halves into the write buffer, which sends its oldest unsent access to the write port register
   * - clk_dfi side
     - Write and command port registers with an orphan mark, outstanding bit per id, write acceptances on their way
       to clk_mc, read data on its way in
   * - Scheduler
     - A list of accepted accesses, done in acceptance order per access address and in any order otherwise, and the
       memory of both pairs. Its reset forgets accepted reads and keeps accepted writes
   * - Resets
     - ``rst_dfi_n`` and ``rst_mc_n`` each as one atomic step, with the effects that the interface note gives

Pipeline model
--------------

One rule is one clk_mc edge, and every other edge is also a clk_dfi edge. Every decision reads the registers as they
were before the edge. The host may put a request on its port between any two edges, and it is taken into the request
register when that register is empty and clk_mc is out of reset. The scheduler chooses its readies and one access to
perform at each clk_dfi edge. Forwards are taken by the return queue on the clk_mc edges between clk_dfi edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage or table
     - Contents
   * - Request register
     - Directory lookup and slot or entry allocation one edge after the request is taken
   * - Staging slots
     - As in the message model. The free test runs on every edge, and the forward count adds the hits and
       subtracts the forwards of the same edge
   * - Entry state
     - Open and phase bits read by arbitration, by the release check and by the decode stage on the same edge
   * - Decode stage
     - The clk_mc register behind the read data port register (the entry state read and flag decode)
   * - Command stage
     - Arbitration output and skid, taken by the command port register on a clk_dfi edge
   * - Write buffer
     - Queue of accesses with a sent count. The port register loads the next access on the edge of an acceptance
   * - clk_dfi registers
     - Write, command and read data port registers, outstanding bits, and a write acceptance register that clk_mc
       takes on the following clk_mc edge
   * - Resets
     - Each domain goes through a stage-2 cycle (readies and valids low), one clear cycle and a release cycle, in its
       own clock. clk_mc holds its valids toward clk_dfi low while either domain is in reset. The scheduler forgets
       its accepted reads at the block's clear cycle and may still accept and answer before it, which is weaker than the
       interface requirement that its readies and ``sch_rd_valid`` are low while ``rst_dfi_n`` is low

Deadlock is checked with a cooperative environment. At any clk_dfi edge the host and the resets may stop for good,
while the scheduler takes every access at once and the return queue takes every forward. From there one rule is a
whole clk_dfi cycle, so a block that stops moving short of empty is a state that leads only to itself, which the
checker reports as a deadlock. An empty block has its own rule and is not reported.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Kind
     - Checked as
   * - Ownership
     - One forwardable slot a pair. A slot with a pending forward is neither freed nor reused. An entry belongs to
       exactly one live read. Every read command and data in flight belongs to the entry holding its id, or to a read
       cleared by rst_mc_n when the entry is free. No command is loaded for an id that is still outstanding. No entry
       opens for a pair behind a staged write of that pair
   * - Data
     - A read returns the newest write of its pair accepted before it, both halves from that write, and never data of
       another pair. After rst_mc_n a pair whose write had not fully reached the scheduler is torn and only the pair
       check applies to it, until it is written again
   * - Order
     - Every access reaches the scheduler exactly once, and writes to one pair in acceptance order
   * - Unexpected messages
     - Read data that the entry does not expect, data for an id that is not outstanding, a write acceptance without a
       sent access, a last access of a slot that was not released, and overflow of any list
   * - Deadlock
     - Message model: from every state a state can be reached in which every request is done and the block is empty
       (liveness). Pipeline model: the cooperative environment empties the block

Results
-------

Runs of ``make model`` with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 16

   * - Model
     - States
     - Rules fired
     - Time
   * - ``lpc_messages.m``
     - 2,488,253
     - 11,284,316
     - 53 s
   * - ``lpc_pipeline.m``
     - 11,295,810
     - 32,970,371
     - 90 s

Both report no error. Compilation of the two verifiers takes another 20 s.

Each bug switch brings back one rule that the review or the models rejected. Every one is caught, within 10 s with
4 threads. The steps are those of the shortest counterexample, found with ``MODEL_THREADS=1``, and each has a bench
case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 8 24

   * - Switch
     - Model
     - First failure
     - Steps
     - Bench case
   * - ``BUG_FORWARD_BIT``
     - both
     - Slot with a pending forward freed
     - 9 / 12
     - ``ordering_forward_count``
   * - ``BUG_CLOSE_AT_ACCEPT``
     - both
     - Read returned halves of two writes
     - 20 / 37
     - ``ordering_reissue_halves``
   * - ``BUG_OUTSTANDING_AT_ACCEPT``
     - both
     - Command in flight does not belong to the entry holding its id
     - 4 / 12
     - ``ordering_port_register_id``
   * - ``BUG_LOSE_WRITE_ACCEPTANCE``
     - messages
     - Access reached the scheduler twice
     - 8
     - ``ordering_write_acceptance_reset``
   * - ``BUG_NO_HIT_BYPASS``
     - pipeline
     - Slot with a pending forward freed
     - 11
     - ``ordering_hit_at_free``
   * - ``BUG_VALID_IN_RESET``
     - pipeline
     - Access reached the scheduler twice
     - 14
     - ``ordering_valid_in_reset``
   * - ``BUG_EARLY_REISSUE``
     - pipeline
     - Read data that the entry does not expect
     - 12
     - ``ordering_reissue_in_flight``
   * - ``BUG_ALLOCATE_PAST_DATA``
     - pipeline
     - Command in flight does not belong to the entry holding its id
     - 11
     - ``ordering_orphan_data_allocation``

Steps are message-model rules and pipeline-model edges (with the cooperative cycles), counted after the start state.
With one thread the pipeline variant of ``BUG_CLOSE_AT_ACCEPT`` is still searching the shallower levels when the
300 s limit ends it, so its 37-step trace comes from the run with 4 threads.

Counterexamples
---------------

Forward bit (review case of a slot freed under a second read), message model:

#. Write A is accepted into slot 0.
#. Reads R1 and R2 of A hit slot 0 and set its forward bit.
#. The flits arrive and R1's forward completes, clearing the bit.
#. The write is released, and the scheduler accepts its only access.
#. The acceptance reaches staging and slot 0 is freed while R2's forward is still pending.

Fetch closed at command acceptance (review case of a reissued read mixing halves), message model:

#. Read R of A takes entry 0, and write W of A (plain) is staged behind it.
#. R's half 0 returns plain, and its half-1 command is accepted. With the bug the entry closes here.
#. W is released, and both of its accesses are accepted.
#. rst_dfi_n. The scheduler forgets R's half-1 command, and clk_mc issues it again.
#. The scheduler performs W's half 1 before the reissued read, so R returns half 0 of the old pair and half 1 of W.

Outstanding bit set at acceptance (review case of a held command sharing its id), message and pipeline models:

#. Read R1 of A takes id 0, and its half-0 command is loaded into the command port register (bit not yet set).
#. rst_mc_n while ``sch_rd_cmd_ready`` is low. The command stays, marked orphan.
#. Read R2 takes id 0, which is free with its bit clear, while the orphan command with id 0 is still in flight.

Write acceptance lost at rst_dfi_n, message model:

#. Write A (plain) is released, and the scheduler accepts A.0.
#. rst_dfi_n before the acceptance has reached clk_mc. The write buffer rewinds to A.0.
#. A.0 is sent and accepted a second time.

Hit in the cycle of the free, pipeline model:

#. Write A (compressible) is released, and its access is accepted at a clk_dfi edge.
#. On the next edge staging marks the slot written, and a read of A enters the request register.
#. On the following edge the read hits the slot and the free test, seeing count 0, frees it in the same edge.

Valids up during the clear, pipeline model:

#. Write A (plain) is released and A.0 waits in the write port register.
#. rst_dfi_n. In the clear cycle the scheduler still takes A.0, and the clear wipes the acceptance register.
#. After the reset the write buffer sends A.0 again.

Reissue before the data has drained, pipeline model:

#. Read R of A takes id 0, and its half-0 command is accepted at the edge at which rst_dfi_n is asserted.
#. The scheduler answers at the next clk_dfi edge, before the block's clear cycle, and the data enters the read data port
   register.
#. On the next clk_mc edge the entry is set to issue half 0 again while the data moves into the decode stage.
#. The decode stage delivers the data to an entry that is not waiting for it.

Allocation past data in flight, pipeline model:

#. Read R1 of A takes id 0, and its half-0 command waits in the port register. rst_mc_n marks it orphan.
#. After the release a read R2 is put on the host port, and the orphan command is accepted.
#. The data for id 0 enters the read data port register and clears the outstanding bit.
#. On the next edge R2 takes id 0 while the old data is in the decode stage, which then delivers it to R2's entry.

Rules for the specification
---------------------------

The models pass only with the rules below. The first four are in the specification and the interface note already.
The others were decided while modelling and must be added as written.

- Each staging slot counts its pending forwards. A slot is freed when the scheduler has accepted its last access and
  the count is 0.
- A read's fetch is open from entry allocation until the last half that it needs has arrived at clk_mc. A write is
  released only when no open entry holds its pair. Writes are released in acceptance order.
- The outstanding bit of an id is set when a command is loaded into the command port register. It is cleared by the
  returned data or by rst_dfi_n. A command in the port register is held through rst_mc_n until it is accepted.
- After rst_mc_n a pair whose write had not fully reached the scheduler holds the old pair, the new pair, or the new
  half 0 with the old half 1, until it is written again.
- A staging slot is not freed on an edge at which a directory hit counts a forward from it. The free test sees the
  hit of the same edge.
- An id is free for allocation only when its entry is free, its outstanding bit is clear, and no read data for it is
  in the read data port register or the decode stage. The bit clears at the port two clk_mc edges before the data
  reaches the entry state.
- Every acceptance at the scheduler write port reaches clk_mc, also when rst_dfi_n clears the port on the next edge.
  The write buffer rewinds only to the oldest access that the scheduler has not accepted, so every access reaches the
  scheduler exactly once.
- ``sch_wr_valid`` and ``sch_rd_cmd_valid`` are low from E4 of rst_dfi_n, like the readies, so no transfer happens at
  the clearing edge even if the scheduler's own reset lags ours.
- After rst_dfi_n the entries are issued again only once the clear has ended and the data captured before it has
  reached the entry state. Data in the decode stage wins over the reissue of its entry.
- An acceptance at an edge at which clk_mc is cleared belongs to the cleared state and is not reported.
- Interface requirements on the scheduler: accepted accesses to one address are done in acceptance order, and its
  reset forgets accepted reads and keeps accepted writes.

The models use one clear cycle for each domain. Every rule holds at that length, so the minimum reset lengths of the
interface note are set by the synchronizers and port handshakes, not by these protocols.

What the models leave out
-------------------------

- Sizes beyond two pairs, two writes, two reads, two slots and two entries, and more than one reset of each domain.
- rst_cfg_n, register settings, tags, the reassembly buffer, the decompressor and the return queue beyond its stall.
- In the message model, the timing of the resets (each is one step) and the flit-by-flit order within a pair.
- In the pipeline model, the compressor latency (a released write enters the write buffer on the same edge) and host
  flit stalls (a slot's flits are complete one edge after its allocation). Forwards end only on the clk_mc edges
  between clk_dfi edges. The scheduler list holds three accesses, and the scheduler performs one access a clk_dfi
  edge.
- Deadlock in the pipeline model is checked under the cooperative environment only. A livelock longer than one
  clk_dfi cycle under that environment would not be reported.
- The models check the protocol, not the RTL. The bench cases in ``tests/cases/ordering_*.txt`` carry the
  counterexamples to the RTL.
