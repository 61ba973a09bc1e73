Interface of Tinsnips-LPC
=========================

Tinsnips-LPC (level ``lpc``) sits between the mesh stop and the DDR5 scheduler of one channel. The host writes and reads
line pairs (two adjacent 64-byte lines, 128 B). The block stores a pair as one 64-byte access when it compresses, and as
two plain 64-byte halves otherwise. This note gives what is seen at the ports and registers. It is complete enough to
verify the block from, without its RTL.

Conventions
-----------

- A transfer on a valid/ready channel happens at a rising edge of the channel's clock at which both are high. A sender
  never drops valid, and never changes the payload, while valid is high and ready is low. A ready may be high without
  valid.
- Bytes are little-endian: byte ``i`` of a flit or access is bits ``[8i+7:8i]``. Flit ``k`` of a pair holds bytes
  ``32k`` to ``32k+31``. Line 0 is flits 0 and 1, line 1 is flits 2 and 3.
- Half ``h`` of a pair is bytes ``64h`` to ``64h+63``. An access address is ``{pair address, h}`` (32 bits).
- Every output is driven from a register. No combinational path runs from an input to an output.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_mc``
     - in
     -
     - 1.1 GHz memory clock (909 ps), reference of every budget
   * - ``clk_scan``
     - in
     -
     - 100 MHz scan shift clock, used only when ``test_mode`` is 1
   * - ``div_sync``
     - in
     - clk_mc
     - Divider-sync pulse of the chip, one clk_mc cycle high
   * - ``rst_mc_n``, ``rst_dfi_n``, ``rst_cfg_n``
     - in
     - async
     - Active-low resets of the clk_mc, clk_dfi and clk_cfg domains
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - clk_mc
     - Request channel handshake
   * - ``host_req_write``
     - in
     - clk_mc
     - 1 for a write, 0 for a read
   * - ``host_req_addr[30:0]``
     - in
     - clk_mc
     - Pair address
   * - ``host_req_tag[7:0]``
     - in
     - clk_mc
     - Tag of a read, returned with its data (not used for writes)
   * - ``host_wdata_valid``, ``host_wdata_ready``
     - in, out
     - clk_mc
     - Write flit handshake
   * - ``host_wdata[255:0]``
     - in
     - clk_mc
     - Write flit
   * - ``host_rdata_valid``, ``host_rdata_ready``
     - out, in
     - clk_mc
     - Read-return handshake (ready is the mesh credit)
   * - ``host_rdata[255:0]``, ``host_rdata_tag[7:0]``
     - out
     - clk_mc
     - Read-return flit and its read's tag
   * - ``sch_wr_valid``, ``sch_wr_ready``
     - out, in
     - clk_dfi
     - Scheduler write handshake
   * - ``sch_wr_addr[31:0]``, ``sch_wr_data[511:0]``, ``sch_wr_flag[7:0]``
     - out
     - clk_dfi
     - Access address, data and encoding flag
   * - ``sch_rd_cmd_valid``, ``sch_rd_cmd_ready``
     - out, in
     - clk_dfi
     - Read command handshake
   * - ``sch_rd_cmd_addr[31:0]``, ``sch_rd_cmd_id[5:0]``
     - out
     - clk_dfi
     - Access address and read id
   * - ``sch_rd_valid``
     - in
     - clk_dfi
     - Read data valid (no ready)
   * - ``sch_rd_data[511:0]``, ``sch_rd_flag[7:0]``, ``sch_rd_id[5:0]``
     - in
     - clk_dfi
     - Returned access, its flag from the spare check bits, and the command's id
   * - ``sch_dfi_phase``
     - out
     - clk_dfi
     - Toggles every clk_dfi cycle, 0 in the first cycle after rst_dfi_n
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - clk_cfg
     - Register request, held until acknowledged
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - clk_cfg
     - Acknowledge, one cycle, with read data
   * - ``reg_cfg_phase``
     - out
     - clk_cfg
     - Toggles every clk_cfg cycle, 0 in the first cycle after rst_cfg_n
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: every register is clocked from clk_scan and the resets come straight from their ports
   * - ``scan_en``
     - in
     - clk_scan
     - 1 to shift, 0 to capture
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk_scan
     - Sixteen scan chains

Clocks
------

clk_dfi (550 MHz) and clk_cfg (275 MHz) are divided from clk_mc inside the block. Their rising edges fall on rising edges
of clk_mc. Their phase is set by ``div_sync`` alone, and no reset changes it.

- ``div_sync`` is sampled at every rising edge of clk_mc. Let S be an edge at which it is sampled high. The /2 divider
  then makes S+2 a rising edge of clk_dfi, and clk_dfi rises every second clk_mc edge after it. The /4 divider moves
  clk_cfg onto the edges S+2+4k, so its first rising edge on the new phase is S+2 or, after a stretched cycle, S+6.
- The dividers realign only by stretching a low phase. A clk_dfi cycle is never shorter than two clk_mc periods, and a
  clk_cfg cycle never shorter than four. A realigning clk_dfi cycle lasts three clk_mc periods, and a realigning clk_cfg
  cycle five to seven, or eight when a second pulse falls in it.
- A pulse whose edge S+2 is already a rising edge of both clocks is in phase and changes nothing.
- The chip must pulse ``div_sync`` at least once while ``rst_dfi_n`` is asserted at power-on (see Resets). The scheduler's
  divider takes the same pulse, so the scheduler's clk_dfi edges are the block's.
- While the clk_dfi domain is in reset and the clk_cfg domain is held in reset (power-on), a pulse loads the /4
  divider directly, so the clk_cfg cycle around it may be short. Exactly, a pulse sampled at S loads it when the
  clk_dfi domain is in reset and ``rst_cfg_n`` was low at every clk_mc edge from S-39 to S-2. Since a clk_cfg cycle
  lasts at most eight clk_mc periods, E5 of ``rst_cfg_n`` (see Resets) then lies at or before S, and E4' of its
  release after S+2, where the short cycle ends. Every clk_cfg cycle from E5' to E5 is four clk_mc periods or longer.
- A pulse out of phase while the clk_dfi domain is out of reset is an interface error. It still realigns the dividers,
  and it sets ``STATUS.DIV_SYNC_ERROR``.
- ``sch_dfi_phase`` and ``reg_cfg_phase`` let the neighbours check the phase at the boundary. The configuration ring
  launches every register request on a clk_cfg edge of the block, and it can check that ``reg_cfg_phase`` changes at
  each of them.

Host interface
--------------

Requests
~~~~~~~~

A request carries a pair address and, for a read, a tag. Requests are taken in order, one per transfer. The order of
acceptance at this port defines every ordering rule below. ``host_req_ready`` depends only on the space in the block's
request buffer, never on the request presented. A request that waits for a resource (a staging slot for a write, an
address-match entry or a forward for a read) holds up the requests behind it.

Write flits
~~~~~~~~~~~

Each write takes exactly four flits, flit 0 first. The flits of successive writes follow the order of the write
requests. A flit may be transferred before, with or after its write request. The block takes one flit per clk_mc cycle
at most. Writes get no response. The mesh must send the flits of every accepted write without waiting for a read
return.

Read return
~~~~~~~~~~~

Each read returns exactly four flits, flit 0 first, each with the read's tag. The four flits of one read are presented
before any flit of another read, and ``host_rdata_valid`` may drop between them. Reads return in any order, also reads of
one pair, within the round robin among ready reads (Ordering and collisions). The block never interprets tags, so a tag
may be reused at any time.

``host_rdata_ready`` may stay low for any time (a mesh credit stall). The mesh must not make it depend on
``host_req_ready`` or ``host_wdata_ready``.

Scheduler interface
-------------------

Write accesses
~~~~~~~~~~~~~~

A compressed pair goes out as one access to half 0 of the pair. A pair that doesn't compress goes out as two plain
accesses, half 0 and then half 1. ``sch_wr_flag`` carries the encoding (Access format below), which the ECC encoder
stores in spare check bits. The block offers at most one access per clk_dfi cycle.

Read commands and data
~~~~~~~~~~~~~~~~~~~~~~

A read first fetches half 0. When the returned flag says compressed, the read is complete. Otherwise the block issues a
command for half 1 with the same id. Ids are ``0`` to ``ADDRESS_MATCH_DEPTH - 1`` (32 entries in this build, so ids 0 to 31). The
scheduler returns exactly one ``sch_rd_valid`` cycle for each accepted command, in any order, with that command's id and
the flag written with the access. The block always takes returned data. Data with an id that has no outstanding command
is dropped.

Requirements on the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- It keeps accepted accesses and commands to one access address in acceptance order, so a read accepted after a write
  to the same address returns that write's data.
- It takes ``rst_dfi_n``. Its reset forgets every read command that it has accepted and not answered, and keeps every
  write access that it has accepted. While ``rst_dfi_n`` is low, ``sch_wr_ready``, ``sch_rd_cmd_ready`` and
  ``sch_rd_valid`` are low.
- An access address that was never written returns flag 0.
- The address match is sized for a round trip of at most 40 ns from command acceptance to its data.

Access format
-------------

Encodings
~~~~~~~~~

The compressor tests every encoding in parallel and picks the enabled one with the lowest id that fits. The ids run in
order of size, so this is the smallest fitting encoding. Deltas are two's complement differences ``word[i] - word[0]``
modulo the word width, and a delta fits when it lies in the signed range of its width. Word ``i`` of a size is
``word[i]`` at bytes ``W*i`` to ``W*i+W-1`` of the pair.

.. list-table::
   :header-rows: 1

   * - Id
     - Name
     - Word W
     - Words
     - Delta bits D
     - Fits when
     - Bytes used
   * - 0
     - plain
     -
     -
     -
     - always (two accesses)
     - 2 x 64
   * - 1
     - zero
     -
     -
     -
     - every byte is 0
     - 1
   * - 2
     - repeat
     - 8
     - 16
     - 0
     - every word equals word 0
     - 9
   * - 3
     - base8-delta8
     - 8
     - 16
     - 8
     - every delta in -128..127
     - 25
   * - 4
     - base2-delta4
     - 2
     - 64
     - 4
     - every delta in -8..7
     - 35
   * - 5
     - base4-delta8
     - 4
     - 32
     - 8
     - every delta in -128..127
     - 37
   * - 6
     - base8-delta16
     - 8
     - 16
     - 16
     - every delta in -32768..32767
     - 41

Ids 7 to 15 are not defined. A returned flag with an undefined id is taken as plain.

Layout of a compressed access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Bits ``[7:0]`` are the header: the encoding id in bits ``[3:0]``, bits ``[7:4]`` zero.
- The base, word 0 of W bytes, follows at bits ``[8W+7:8]`` (none for zero).
- Delta ``i`` (``i`` from 0, delta 0 included) takes bits ``[8+8W+D*i+D-1 : 8+8W+D*i]``.
- Every other bit is 0.

Flag
~~~~

``flag[3:0]`` is the encoding id, 0 for both plain halves. ``flag[7:4]`` is 0. The read path reads the id from the flag
and never from the header.

Register port
-------------

A request is held (``reg_req`` high, fields stable) until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for
exactly one clk_cfg cycle for each request, and ``reg_rdata`` is valid in that cycle (0 for a write). The block takes
a request at the first clk_cfg edge after the edge that raises ``reg_req``, and ``reg_ack`` rises at the next one. This
holds for every request taken from E5' of ``rst_cfg_n`` up to E2 of its next assertion (see Resets). A later request
gets no ack, since ``reg_ack`` is low from E4 on and the domain is cleared at E5. The requester drops ``reg_req`` in the
cycle after the ack. The block takes a new request only after it has seen ``reg_req`` low.
Addresses are byte addresses of 32-bit registers. A write to a read-only or unmapped address is acknowledged and
ignored, and an unmapped address reads 0. Every address not in the table, unaligned ones included, is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x00
     - CONTROL
     - RW
     - 0x0000_0001
     - bit 0 COMPRESS_ENABLE (0: every pair plain). Bit 1 COUNTER_CLEAR: writing 1 clears every counter, reads 0.
       Bits 31:2 read 0
   * - 0x04
     - ENCODING_ENABLE
     - RW
     - 0x0000_007E
     - bit ``k`` enables encoding id ``k`` (1 to 6), bits 0 and 7 to 31 read 0
   * - 0x08
     - STATUS
     - RW1C
     - 0
     - bit 0 DIV_SYNC_ERROR, sticky, cleared by writing 1. Bit 1 COUNTER_SATURATED, sticky, cleared by writing 1
       (release 1.2). Bits 31:2 read 0
   * - 0x0C
     - ID
     - RO
     - 0x4C50_03\ *dd*
     - ``dd`` is ADDRESS_MATCH_DEPTH, 0x20 in this build. Byte 1 is the revision: 0x03 in release 1.2, 0x02 in
       release 1.1, 0x01 in release 1.0
   * - 0x10
     - WRITE_PAIRS
     - RW
     - 0
     - write requests accepted
   * - 0x14
     - READ_PAIRS
     - RW
     - 0
     - read requests accepted
   * - 0x18
     - FORWARDED_READS
     - RW
     - 0
     - reads answered from staging
   * - 0x1C
     - SECOND_FETCHES
     - RW
     - 0
     - half 1 commands accepted by the scheduler, each acceptance (commands issued again after rst_dfi_n included)
   * - 0x20
     - PLAIN_PAIRS
     - RW
     - 0
     - pairs sent as two plain halves
   * - 0x24 + 4(k-1)
     - ENCODED_PAIRS_k
     - RW
     - 0
     - pairs sent with encoding id ``k``, for ``k`` = 1 to 6 (0x24 to 0x38)

The eleven counters are 32 bits and saturate. A counter that reaches 0xFFFF_FFFF holds that value until it is written,
cleared by COUNTER_CLEAR or reset by rst_cfg_n. A write to a counter's address loads all 32 bits of ``reg_wdata`` into
it, so one counter can be restarted without COUNTER_CLEAR. The events that would have been added in the clk_cfg cycle of
the write are lost, and the counter holds the written value. An event is counted at most three clk_cfg cycles after it
happens at its port (a pair is counted as sent when it enters the compressed write buffer, and a read as forwarded when
it leaves the request buffer). Events during rst_cfg_n, in the cycle of a COUNTER_CLEAR write, or from the clk_mc edge
before the last clk_cfg edge ahead of a clk_mc clear to the end of rst_mc_n may be lost, and so may the DIV_SYNC_ERROR
of a pulse sampled in that time.

STATUS.COUNTER_SATURATED is set at the clk_cfg edge after any clk_cfg cycle in which one of the eleven counters holds
0xFFFF_FFFF and that counter is not written, cleared by COUNTER_CLEAR or reset in the same cycle. It then stays 1 until
a write to STATUS with bit 1 set, or rst_cfg_n. A set in the cycle of such a write wins over the clear, so the bit reads
1 again as long as a counter still holds the limit. Each STATUS bit is cleared only by a 1 in its own position, and a
write of 0x3 clears both. As seen at the port:

- A STATUS read whose request is taken at least one clk_cfg cycle after a read of the counter would first have
  returned 0xFFFF_FFFF returns bit 1 set. Counted events reach the limit at most three clk_cfg cycles after the event
  at its port, so bit 1 is readable at most four clk_cfg cycles after it.
- A write that loads 0xFFFF_FFFF into a counter sets bit 1 two clk_cfg cycles after its request is taken, which is
  before the next request can be taken. So a STATUS read after that write returns bit 1 set.
- The port takes one request at a time, so no read shares a cycle with a clear. The first STATUS read after a write
  of 1 to bit 1 returns 1 while a counter holds 0xFFFF_FFFF and 0 otherwise. After COUNTER_CLEAR it returns 1 until
  bit 1 is written with 1.
- The write that clears bit 1, like every write, returns 0 on ``reg_rdata``.
- The counters and both STATUS bits are 0 after rst_cfg_n, whether or not the port was busy, and the first request
  after it reads them as 0.

Release 1.1 has no bit 1 (it reads 0) and its revision is 0x02.

In release 1.0 the counters wrap from 0xFFFF_FFFF to 0, are read-only (a write to them is acknowledged and ignored), and
``reg_wdata[31:7]`` are not read. At one pair every four clk_mc cycles, WRITE_PAIRS counts 275 million pairs a second
and wraps every 15.6 s, so a monitor that samples less often cannot tell a wrap from a small count. A pair takes CONTROL and ENCODING_ENABLE as they are when it enters the compressor. A pair that enters
it three or more clk_cfg cycles after a write's ack uses the new value.

Ordering and collisions
-----------------------

A write W and a read R are "to one pair" when their pair addresses are equal. "Before" is acceptance order at the
request port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - R after W to one pair
     - R returns W's data (or a later write's that is accepted before R). While W is in staging, R is answered from
       staging once W's four flits are in.
   * - R before W to one pair
     - R returns the data from before W, never a mix of W and older data. W is sent to the scheduler only after R's
       last half has returned.
   * - W1 before W2 to one pair
     - The scheduler receives W1's accesses before W2's. A read after both returns W2.
   * - W1, W2, then R, back to back
     - R returns W2, even while W1 is still in staging.
   * - R1 and R2 to one pair
     - Both return the same data, if no write between them. Their order of return is free.
   * - Two reads forwarded from one staging slot
     - Both are answered from that slot. The slot is not reused before the last of them has read its data.
   * - Requests to different pairs
     - No ordering between them at the scheduler or in the read returns, apart from the round robin among ready reads.
   * - Reads ready together
     - A read is ready for its half-1 command from the clk_dfi edge that returns its plain half 0, and ready for its
       return from the edge that returns its last needed half. Half-1 commands and returns are each taken round robin
       among the ready reads by id, upward from the id after the last one taken, and from 0 after the highest id. Take
       a read R and the reads that become ready after R but are taken before it (half-1 command accepted at
       ``sch_rd_cmd``, or first flit at ``host_rdata``). In the order taken, each lies nearer below R's id than the one
       before it, counting ``(R's id - its id) mod ADDRESS_MATCH_DEPTH``. So none of them passes R twice, and at most
       ``ADDRESS_MATCH_DEPTH - 1`` pass it (31 in this build).
   * - Request and flit in one cycle
     - Both are taken. A flit may arrive before its request.
   * - Read return and request in one cycle
     - Independent.
   * - Full staging (64 writes not yet accepted by the scheduler)
     - The next write request waits at the head of the request buffer and ``host_req_ready`` drops when the buffer is
       full.
   * - All address-match entries busy
     - A read that misses staging waits at the head of the request buffer.
   * - Return queue full (64 pairs)
     - Completed reads and forwards wait, then entries fill, then reads hold the request buffer. Writes behind a waiting
       read wait too. The read-return port's registers hold the flits of one more pair, so with ``host_rdata_ready``
       low the block holds 65 pairs for the host before completed reads wait in the entries.
   * - Scheduler stalls (``sch_wr_ready`` low)
     - Staging fills and then write requests wait.

Resets
------

Each reset is asserted asynchronously, synchronized in its own domain by three register stages, and then passed
through one reset register of the same clock, after which it acts as a synchronous reset. Let E1 be the edge of the
domain clock at which the first stage samples the port low.

- The domain's ready and acknowledge outputs (``host_req_ready`` and ``host_wdata_ready`` for clk_mc, ``reg_ack`` for
  clk_cfg) are low from E4 on, and the domain is cleared at E5, so no transfer is taken at the clearing edge.
  ``sch_wr_valid`` and ``sch_rd_cmd_valid`` are low from E4 of ``rst_dfi_n`` on, and the host valid outputs at the
  latest one cycle after E5 of ``rst_mc_n``.
- After the first stage samples the port high at an edge E1', the domain runs from E5', and its readies may rise at E5'.
- A transfer at an edge where the ready is high is accepted and completed normally, or cleared by a reset of its
  domain as a whole, never half taken.
- Minimum lengths: ``rst_mc_n`` low for 8 clk_mc cycles, ``rst_dfi_n`` for 8 clk_dfi cycles, ``rst_cfg_n`` for 8 clk_cfg
  cycles. A shorter pulse is not allowed.
- Power-on: all three low together for at least 64 clk_mc cycles, from any register state, with ``div_sync`` pulsed at
  least once, 40 or more clk_mc cycles after the resets are asserted and at least 24 clk_mc cycles before ``rst_dfi_n``
  and ``rst_cfg_n`` are released. The order of the releases is free.
- In test mode the resets go straight from their ports to the registers.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - rst_mc_n
     - A channel reset. Every request, flit, staged write, read entry and queued return of clk_mc is dropped, and the host
       gets no return for reads in flight. A write that the scheduler had not fully accepted may leave its pair with one
       new half and one old half. The clk_dfi side finishes the write accesses and the read commands that it already
       holds (at most two of each, in the port register and its skid), and keeps an outstanding mark for every id whose data has not returned. After the reset no read uses such an
       id until its data has returned, and that data is dropped. The dividers run on.
   * - rst_dfi_n
     - The scheduler ports, the outstanding marks and ``sch_dfi_phase`` are cleared. Nothing is lost. Every write access
       that the scheduler had not accepted is sent again, and every read command whose data had not returned is issued
       again, each in its old order. Host traffic goes on into the buffers meanwhile.
   * - rst_cfg_n
     - Registers return to their reset values and counters to 0, while traffic goes on. Pairs already in the compressor
       keep their encoding. ``reg_ack`` stays low and requests are ignored during the reset.

Latency and throughput
----------------------

Each latency ends at the edge that launches the access or command onto the scheduler port, the first edge after which
its valid shows it, and not at the later edge at which the scheduler samples it.

- Throughput is one pair every four clk_mc cycles in each direction at once, with both 32 B flit ports busy.
- Write latency: from the clk_mc edge that transfers a pair's last flit (its request already accepted) to the clk_mc
  edge after which ``sch_wr_valid`` first shows the pair's first access, at most 12 clk_mc cycles with the block
  otherwise idle and ``sch_wr_ready`` high.
- Second-fetch latency: from the clk_dfi edge at which a plain half 0 is returned to the clk_dfi edge after which
  ``sch_rd_cmd_valid`` first shows its half-1 command, at most 6 clk_dfi cycles with ``sch_rd_cmd_ready`` high.
