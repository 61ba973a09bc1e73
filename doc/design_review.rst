Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, in passes that each hunted one
kind of failure: ordinary operation, then limits, errors and mode changes, then budgets. A second reading of the plan
later added cases S1 to S5, a reading of the implementation at commit ``3b605a3`` added cases T1 to T8, and a
reading of the release 1.1 plan added cases E1 to E4, a reading of release 1.1 as built added E5 to E7, and a
reading of the release 1.2 plan added cases M1 to M3, a reading of the release 2.0 plan, the DDR5-4800 grade,
added cases G1 to G5, a reading of the release 2.1 plan, power recovery on the grade, added case P1, and a reading
of the release 3.0 plan, the compact derivative, added cases C1 to C3, and a reading of release 3.0 as built added
cases F1 to F3, which release 3.1 repairs, and a reading of release 3.1 as built added case F4, which release 3.2
repairs. Each case was fixed in the plan or the specification and has a test or run.
Bench runs are named by their plusargs (Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A read's half-0 command waits while a write to its pair is released, and the read returns one half of each
     - The fetch stays open until its last half arrives, and a write is released only when no open entry holds its pair
     - Ordering model; bench ``test=collisions``
   * - R2
     - high
     - A forward waits on a full return queue, the slot is freed and reused, and the read returns another pair's data
     - A slot is freed only when no forward from it is pending
     - Bench ``test=forwarding``
   * - R3
     - high
     - A registered ready input loses or repeats a flit or a command
     - A ready input drives its output register's load enable and skid select directly
     - Bench ``test=ready``
   * - R4
     - medium
     - Two live slots of one pair, and a read answered from the older
     - Forwardable bit, cleared in the older slot by a new write to the pair
     - Bench ``test=collisions``
   * - R5
     - high
     - A request accepted at the same edge that clears it under a synchronized reset
     - Readies held low from one cycle before the domain clears until after it leaves reset, taken from the last
       synchronizer stage and a reset register behind it
     - Bench reset runs, which check every ready each cycle; sign-off ``crossings``
   * - R6
     - high
     - Old read data lands in a reused entry after rst_mc_n, or entries stay open forever after rst_dfi_n
     - Outstanding bit for each id in clk_dfi, drop of data for ids not outstanding, reissue after rst_dfi_n
     - Ordering model; bench ``test=reset_mc`` and ``test=reset_dfi``
   * - R7
     - high
     - Dividers reset by rst_mc_n stop clk_dfi and clk_cfg
     - Dividers without functional reset, phase from div_sync only
     - Bench ``test=reset_mc`` (sch_dfi_phase keeps toggling); four-state reset simulation
   * - R8
     - high
     - A div_sync pulse shortens a clk_cfg cycle below the 2.0 ns register input delay
     - The /4 divider realigns only by stretching, and out-of-phase pulses set a sticky error bit
     - Bench ``test=div_sync`` with an assertion on the shortest clk_cfg cycle. A pulse during ``rst_dfi_n`` alone
       escaped it until case F2, and one in the first edges of ``rst_cfg_n`` until case F4
   * - R9
     - high
     - clk_mc insertion over 350 ps with trunk padding for the dividers
     - No padding on clk_mc, dividers at the inner corner, SLVT tree on M5 and above, per-segment budget
     - Clock report from the routed database at SS and FF
   * - R10
     - medium
     - clk_mc and clk_dfi aimed 40 ps apart use half of the shared 80 ps window
     - Both domains aim at one mean, SRAM clock pins inside the window
     - Clock report, joint clk_mc and clk_dfi window
   * - R11
     - medium
     - The write-path quadrant near 80% once hold buffers are counted
     - Regions sized from the per-unit area, HB cells allowed, outline from the area after hold repair
     - Per-region utilization table of the placed run
   * - R12
     - medium
     - Channels of 12 um leave rows too short for taps
     - Channels of at least 18 um in front of pin edges, or taps placed by script
     - Floorplan check in CI; ``signoff run --early`` tap rule
   * - R13
     - medium
     - Static drop over 3% in the write path with one source point a bump
     - M7 straps every 10.8 um, M8 and M9 straps under every pad twice, M5 every 1.08 um over the macros, each bump as
       its pad footprint
     - ``signoff`` ir with the bump sources (r03 missed at 3.46% and 4.35%; the grid was made denser for r05)
   * - S1
     - high
     - Two reads hit one slot, the first clears a single forward bit, the slot is freed and reused, and the second read
       returns the new pair
     - A count of pending forwards for each slot
     - Ordering model (bug switch shows the case); bench ``test=forwarding``
   * - S2
     - high
     - A half-1 command is accepted, rst_dfi_n makes the scheduler forget it, a newer write to the pair is sent
       meanwhile, and the reissued half 1 returns the newer data
     - The fetch closes only when the last half has arrived at clk_mc
     - Ordering model; bench ``test=reset_dfi``
   * - S3
     - medium
     - The register port has no clk_cfg phase at the boundary, so a request can arrive a clk_cfg edge late
     - Output ``reg_cfg_phase``, a clk_cfg register that toggles every cycle within the 2.0 ns budget
     - Bench ``test=registers`` and ``test=div_sync`` check its toggling; sign-off port timing
   * - S4
     - high
     - A command waits in the clk_dfi port register through rst_mc_n with its outstanding bit still clear, and its id
       goes to a new read
     - The bit is set when the command is loaded into the port register, and the command is held until accepted
     - Ordering model; bench ``test=reset_mc``
   * - S5
     - medium
     - Scan capture hold is never timed, and the bypassed dividers move clk_dfi sinks early against clk_mc
     - ``shift`` holds only test_mode, leaving scan_en free, so capture paths are timed and repaired at both corners
     - Sign-off timing in ``shift`` at SS and FF
   * - T1
     - high
     - The constraints bound no clock slew, and sign-off reads clock slew only at TT, so a clock edge at SS can be
       slower than any corner checks
     - ``set_max_transition -clock_path 74`` in both modes, derived from the typical bar and the kit's slow-to-typical
       slew ratio (Clock tree, Clock slew); the tree is built to it at SS
     - Clock slew report of ``make signoff`` at SS and FF in func and shift, seen to fail on
       ``tests/cases/clock_slew_tight.sdc``; runs r07 (missed at 83.6 ps) and r08
   * - T2
     - medium
     - Paths at SRAM and register-file pins rest on typical-only views, and the figures read as corner figures
     - The path-group table and the clock report mark them as estimates; the run records and the README name the
       derate that stands in for the missing corners (cell delay 0.90 early and 1.10 late, checks 1.10)
     - ``doc/reports/path_groups.txt``, ``doc/reports/clock_SS.txt``, ``doc/reports/clock_FF.txt``
   * - T3
     - low
     - The opening gives about 50,000 cells where synthesis gives 68,098
     - The planned size is stated as measured at ADDRESS_MATCH_DEPTH 32, with its cause (the units' widths and the
       inverter that each QN-only flop brings)
     - Runs r01 and r02; README
   * - T4
     - medium
     - Two mutants that change the order among ready reads survive, since the interface gives the order no bound
     - The round robin among ready reads and its bound (at most ADDRESS_MATCH_DEPTH - 1 reads pass a ready read, none
       twice) stated at the ports (Interface, Ordering and collisions)
     - Bench ``test=ready`` (order check under loads that keep several reads ready);
       ``tests/cases/read_order_completion_pick.diff`` and ``tests/cases/read_order_second_start.diff``; sign-off
       ``mutants``
   * - T5
     - medium
     - The resets are never run from a random register and memory state, although the requirements ask for it
     - The four reset runs start from random flops and macro contents, and check that the start shows at the ports
     - Bench ``test=reset_mc``, ``test=reset_dfi``, ``test=reset_cfg``, ``test=reset_all`` with ``+random_start``
   * - T6
     - low
     - The router reports an M2 end-of-line marker at the notch's inner corner, between a rail end and the notch
       obstruction
     - The rows beside the inner corner stop four sites short of it
     - Runs r06 to r08: the router reports no marker
   * - T7
     - low
     - The macro power reads as twice the specification's assumption, with no word on how it is formed
     - README and Integration say that sign-off adds the specification's macro figure to each macro's own library
       power under the workload
     - Sign-off ``power``; README
   * - T8
     - medium
     - ``make ir`` was never run on the present grid, so the flow's own drop estimate checks nothing
     - ``make ir`` runs on the final database with its extracted parasitics and the bump sources
     - Run r08; README compares it with sign-off's ``ir``
   * - E1
     - high
     - The new counter logic drives the counter D pins, 1.0's adder gates lose their load and are removed, and the
       frozen placement (no start cell moved or removed) fails
     - The 1.0 adders stay: an AO221 in front of each of the 352 counter D pins takes the 1.0 sum on one input, so no
       1.0 cell loses its load. No 1.0 cell is removed, and the ECO script stops if a 1.0 cell moves or changes size
     - Sign-off ``frozen`` of lpc-eco (placement, 0 changes) and its goals on cells added, removed, resized and moved
       (runs r11 and r12)
   * - E2
     - high
     - reg_wdata[31:7] had no input flops. 25 new flops on a clk_cfg leaf fail the frozen clock tree, and copied from
       a netlist without scan they sit on no chain
     - 25 SDFHx1 scan flops, at most four on each clk_cfg leaf, no clock cell added or moved. 13 join chain 15 and 12
       join chain 12 between lockup latches, so the chains stay within 2%. The frozen clock tree excepts them, the
       two lockups and the tied spare flops by name
     - Sign-off ``frozen``; ``make scan-shift`` through all 16 chains and the floorplan check's chain walk on the ECO
       database; clock reports at SS and FF
   * - E3
     - medium
     - WRITE_PAIRS at 0xFFFF_FFFE with a pending count of 3: carry, force to ones and load select must fit in the
       clk_mc to clk_cfg path, and hold buffers on the old D pins may leave with the old cone
     - Saturation from counter_q[31:3] (clk_cfg flops) and the carry of the low three bits, select last. The 1.0 D
       nets and their hold buffers stay. A repair step limited to new cells adds hold delay on the new input paths
     - Path groups clk_mc to clk_cfg and clk_cfg at SS and FF on the ECO database (r12: +138.1 ps setup at SS,
       +36.0 ps hold at FF); sign-off ``slack`` of lpc-eco
   * - E4
     - medium
     - A new cell placed under an untouched net's M1 wire shorts it or blocks its own pin access, and DRC or LVS fails
     - Every net with a wire or via on M1, V1 or M2 over a new cell is routed again with the nets whose pins
       changed, and counted in the ECO log
     - Sign-off ``routing``, ``drc`` and ``lvs`` of lpc-eco; its goal on nets rerouted (r12: 3,811 of at most 5,000)
   * - E5
     - low
     - A second mutant draw (``--seed 2``) of the 1.0 RTL leaves five survivors (26 of 30 and 19 of 20), so the
       bench misses behaviour that one draw happens to reach
     - Each survivor gets a test in ``tb/`` or is set aside by sign-off's own analysis; the 1.1 and 1.2 bench patches
       still apply. Four got tests; the clock pin of a return-queue SRAM cannot be seen at the ports in zero-delay
       simulation and sign-off does not set it aside, so it stays a survivor
     - Both draws of ``mutants`` on ``lpc``: 30 of 30 and 20 of 20, and 29 of 30 and 20 of 20 (Verification)
   * - E6
     - low
     - lpc-eco's frozen exception ``u_regs.wdata_q*`` also matches 1.0's flops of bits 6:0, so a change to them
       would pass
     - The exception names the 25 added flops, bits 7 to 31, one by one
     - ``frozen`` of lpc-eco: 197 listed changes, none unmatched
   * - E7
     - low
     - A spare used by 1.2 in the band 24.6 um from a cluster would mean a long wire
     - The ECO note states where the used spares lie
     - Release 1.2 note, Spare budget: none lies in the band
   * - M1
     - high
     - A counter that reaches the limit in the cycle in which it is cleared or written sets STATUS[1] under "holds the
       limit", but 1.1's ``high_n`` is forced high by the clear, so a build from it and equivalence with the RTL
       disagree; a build from the raw counter bits needs about 330 spare gates
     - The bit is set by a counter that holds 0xFFFF_FFFF and is not written, cleared or reset in that cycle. Each
       counter's term comes from ``high_n`` and counter_q[2:0], and the patch is counted by spare kind before routing
     - Bench runs ``test=registers`` and ``test=reset_cfg`` of the 1.2 bench; ``equiv`` and ``rtl`` of lpc-metal; the
       budget table of the ECO note
   * - M2
     - high
     - The frozen base-layer check and the mask list compare 1.2 with the 1.1 that the same run rebuilds, so a change
       in how 1.1 is built passes both while the new metal meets base layers that held wafers lack
     - A committed digest of 1.1's placement, orientation and masters, fill included; the 1.2 build stops if the
       rebuilt 1.1 differs, and the mask list compares against that 1.1
     - ``make metal-digest`` in ``make signoff``; ``make metal-check-demos`` fails the digest on 1.1's DEF with
       one cell moved by a site
   * - M3
     - medium
     - The spare flop on a clock-gated clk_cfg leaf misses rst_cfg_n with the port idle and a W1C decoded in the
       cycle after a request
     - The new sink joins a clk_cfg leaf with no clock gate up to the clk_cfg root, found by tracing the tree; in
       this layout no leaf is gated
     - Bench run ``test=reset_cfg`` of the 1.2 bench (rst_cfg_n alone, saturated counter, port idle) on the final
       netlist by ``gatesim``; the clock reports of 1.2 name the sink's leaf
   * - G1
     - high
     - The trial of 1.2's RTL was expected at -30 to -40 ps, and 5% of 833 ps is 41.7 ps, so a freeze "within 5% of
       the period" would fall on the first trial, before the threshold-voltage plan, the synthesis settings or any
       pipeline register
     - The grade's RTL is frozen when a placed run with every grade patch, the threshold-voltage plan and the
       synthesis settings in has non-negative setup slack at SS
     - Run r16: placed at +19.6 ps at SS with no grade RTL patch, every path class listed; the freeze commit in the
       README
   * - G2
     - medium
     - A stage budget that takes 60 ps for clock to Q and setup misses by about 55 ps, since the kit's LVT scan flop
       gives 77 to 94 ps of clock to QN at SS before the derate, plus about 25 ps of setup
     - About 670 ps of logic and wire between clk_mc registers, and about 520 ps after an SRAM output
     - Release 2.0 note, Budgets at 0.833 ns (``scripts/liberty_budget.py``); slack by path class placed (r16) and
       routed (r17)
   * - G3
     - high
     - A register added on the read sequencer's entry-state write makes entry e's state reach its register file a
       cycle late, so a reissue after rst_dfi_n can send half 0 again and a second event writes back a state built
       from the old one; with the bench locked, a counterexample cannot become a test
     - No grade patch adds a register on a path that reads protocol state and writes it back; such a path closes by
       threshold voltage, sizing and placement or goes back to the plan
     - The grade has no RTL patch (r16); sign-off bench, coverage and mutants of ``lpc-4800`` in CI
   * - G4
     - high
     - A grade setting whose default differs from 1.0's reroutes inner nets of 1.0 and 1.1 while placement, views,
       records and frozen tables all pass, so 1.2's masks would be drawn against wiring that the released masks lack
     - The grade's settings stand in files that no 1.x stage reads (``grade/4800``, ``tools/grade.mk``); a committed
       digest of each released GDS, layer by layer, that make signoff compares with the rebuilt GDS
     - ``make gds-digests`` in ``make signoff``; ``make gds-digest-demo`` fails it on 1.0's GDS with one shape moved
   * - G5
     - medium
     - The bench's scheduler would return data within 22 clk_dfi cycles, 36.7 ns at 1.666 ns, while the round trip
       that sizes the address match stays near 40 ns
     - The bound is 40 ns at the run's period, 24 clk_dfi cycles at 1.666 ns. The bench already derives it from the
       period, and the grade's bench patch prints it in every run
     - Bench runs ``test=workload`` and ``test=latency`` of ``lpc-4800``: bound 24 cycles, 4.0 read and write cycles a
       pair
   * - P1
     - medium
     - The macro gate is the project's clock gate wrapper, an ICGx2 SLVT cell. Driving a macro clock pin of 25 fF and
       its wire at SS from a 40 to 60 ps input edge, it gives a 133 to 144 ps edge against the 74 ps clock slew limit,
       so all 18 macro clock pins would fail. The clock-tree script buffered only gated nets of 1 to 10 register
       clock pins, so a gated net to one macro pin stayed unbuffered and its check after the build did not see it
     - Each macro gate drives its clock pin through one clock buffer, BUFx6f or larger. The clock-tree script's rule
       for small gated nets counts macro clock pins (clk, rclk, wclk), gives those nets a BUFx6f, and its check after
       the build covers them. The enable budget counts the gate and the buffer, about 57 ps at SS
     - Clock slew report at SS and FF in both modes on 2.1's database, with the 18 macro clock pins listed (at most
       31.7 ps at SS, run r19, and in ``make signoff``); sign-off ``electrical`` of ``lpc-4800-lp`` (run r20)
   * - C1
     - high
     - Both arrangements first planned for the 270 um L put the write buffer's pin edge east of the notch's west edge
       (x = 135 um). Its 1,030 or so nets go to the compressor and the scheduler write port registers west of that
       line, so they would cross it below the notch beside the read return and the control nets, where over a macro
       row only M6 runs horizontally: 1,750 to 2,250 nets on about 2,500 tracks
     - The write buffer keeps its pins west of the line, either as a column facing west into a channel against the
       return queue (A) or as a one-high facing pair between the return-queue rows and the staging pair (B). Both
       were compared at global route, and the register files stand by the inner corner
     - Global-route trials of A and B with congestion maps and the count of nets across the line (run r22): A 1,745
       overflowed gcell edges and 150 of the write buffer's nets across, B none and 2; B built to sign-off with no
       overflow before detailed routing (run r23)
   * - C2
     - medium
     - The requirements' starting utilization of 53% sized the outline of 1.0 to 2.1. At 270 um the macros alone fill
       42% of the core and the start is near 65.5%, so the floorplan check would fail 3.0 if it kept 53%, or the
       target would move without a record if it took the new figure silently
     - 53% stays the target of 1.0 to 2.1. 3.0's start follows from the die's budget: the release 3.0 note derives
       65.7% from 2.1's netlist at the floorplan over the 270 um L's core, and the floorplan check holds 3.0 to that
       figure within one point
     - Floorplan check of 3.0 in CI and in the reports of ``make signoff`` (run r26), seen to fail in CI on a
       floorplan with a fifth of its cells left out; the derivation in the release 3.0 note
   * - C3
     - medium
     - ``lpc-compact`` holds ports and pin order against 1.0 and bounds only the bounding box, so a 270 um box with a
       130 x 130 um notch would pass while taking 1,325 um2 of the scheduler's slot, and a later pin run that moved a
       notch pin would pass while the integration notes kept the old place
     - The floorplan check of 3.0 holds the notch to the north-east quarter, its inner corner within a site and a row
       of the die's middle. The LEF of ``views/3.0`` is committed and the sign-off's ``rebuilt`` check holds every
       pin's coordinates from then on, and the integration notes take theirs from it
     - Floorplan check of 3.0 in CI, seen to fail on a notch 5 um off the quarter; ``rebuilt`` of ``lpc-compact`` on
       ``views/3.0`` (runs r24, r25 and r26)
   * - F1
     - high
     - With ``host_rdata_ready`` low from the start and 200 reads of distinct one-command pairs, ``host_req_ready``
       stays low after 90 reads with only 54 pairs in the return path, since the return queue kept a flat reserve of
       12 rows for pairs between the completion read and the queue, where at most three can be. The interface gives
       the queue 64 pairs (R2 sized its room for safety only)
     - The queue counts each pair from its completion read or forward, its room flags count the reads and the forward
       of their own cycle, and a forward takes the last row only when no completion read does (release 3.1)
     - Bench ``test=latency +then=credit_stall``: 65 + ADDRESS_MATCH_DEPTH complete reads before reads wait, failing
       on 3.0's RTL with 87; run r29
   * - F2
     - high
     - Case R8 again: with ``rst_dfi_n`` alone asserted while register traffic runs, a ``div_sync`` pulse whose edge S is
       a clk_cfg edge loads the /4 divider directly, so clk_cfg rises at S and S+2, a 1.818 ns cycle at 1.1 GHz,
       below the register port's 2.0 ns input delay, which STA cannot see
     - The direct load needs ``rst_cfg_n`` asserted too, taken through a clk_mc synchronizer of its own so that the
       power-on pulse still loads it before the clk_cfg domain has seen its reset; the bench's exemption of short
       clk_cfg cycles follows the same rule (release 3.1)
     - Bench ``test=div_sync +then=div_sync_dfi_reset`` at each clk_cfg offset with the shortest-cycle check on,
       failing on 3.0's RTL; four-state reset simulation; run r29
   * - F3
     - medium
     - The compressed write buffer had the same cause as F1: a flat reserve of 16 rows where one pair of two accesses
       can be in flight beyond its count, so it stopped near 48 of its 64 accesses. Staging holds every pair until
       the scheduler accepts it, so no port shows the loss
     - The buffer counts each pair from its load into the compressor as two accesses and keeps two rows for the one
       load that its registered ready can still let in; it fills to 64 accesses of plain pairs, 63 of compressed ones
       (release 3.1)
     - The derivation in the specification (Write path). How full the buffer is shows at no port, but an overflow
       would: bench ``test=ready +then=write_stall`` refills it under write stalls with pairs in the compressor and
       compares every access (run r31)
   * - F4
     - high
     - Case F2 again at the start of ``rst_cfg_n``: with ``rst_dfi_n`` asserted, a pulse sampled at E1 of ``rst_cfg_n``,
       a clk_cfg edge, loads the /4 divider directly, since 3.1's clk_mc synchronizer sees ``rst_cfg_n`` low after
       three clk_mc edges while the clk_cfg domain runs until E5. clk_cfg rises two clk_mc periods later, and the
       register port takes a read there after 1.67 ns of its 2.0 ns input delay
     - The direct load waits until ``rst_cfg_n`` has been low at 38 clk_mc edges in a row, S-39 to S-2, which covers
       E1 to E5 of the clk_cfg domain with cycles of up to eight clk_mc periods. It is timed at clk_mc because the
       clk_cfg domain's reset registers are unknown in four-state simulation until the load. The power-on pulse comes
       40 or more cycles after the resets are asserted (release 3.2)
     - Bench ``test=div_sync +then=div_sync_dfi_reset,div_sync_cfg_reset``: ``rst_cfg_n`` at each clk_mc offset, S on
       or just after E1 to E7, shortest-cycle check on until the clear, acks on time; 25 of 53 cases fail on 3.1's
       RTL. The boundary of 39 and 40 edges; four-state reset check on the RTL and the netlist; run r33
