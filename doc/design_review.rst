Design review
=============

The plan was reviewed against the requirements before design work, by reading alone, in passes that each hunted one
kind of failure: ordinary operation, then limits, errors and mode changes, then budgets. A second reading of the plan
later added cases S1 to S5. Each case was fixed in the plan or the specification and has a test or run. Bench runs are
named by their plusargs (Verification).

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
     - Bench ``test=div_sync`` with an assertion on the shortest clk_cfg cycle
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
