// Clock root mux, clk_dfi and clk_cfg dividers with divider sync, reset synchronizers and reset registers.
module lpc_clocking (
  input  logic clk_mc,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic div_sync,
  input  logic rst_mc_n,
  input  logic rst_dfi_n,
  input  logic rst_cfg_n,

  output logic clk_root,        // clock of every clk_mc register
  output logic clk_dfi,
  output logic clk_cfg,

  output logic mc_rst,          // synchronous resets, active high
  output logic dfi_rst,
  output logic cfg_rst,
  output logic mc_hold,         // readies low, from one cycle before the reset until it ends
  output logic dfi_hold,
  output logic cfg_hold,

  output logic dfi_edge,        // clk_mc: the next edge is a clk_dfi rising edge
  output logic cfg_edge,        // clk_mc: the next edge is a clk_cfg rising edge
  output logic sync_error,      // clk_mc: div_sync out of phase outside reset
  output logic sch_dfi_phase
);

  // ROOT MUX
  lpc_clock_mux u_root_mux (
    .clk0   (clk_mc),
    .clk1   (clk_scan),
    .select (test_mode),
    .clk_out(clk_root)
  );

  // DIVIDER SYNC INPUT
  logic div_sync_q;

  always_ff @(posedge clk_root) begin
    div_sync_q <= div_sync;
  end

  // DIVIDE BY TWO
  // The dividers have no reset, because a reset of clk_mc alone must not stop the divided clocks.
  logic dfi_div_q;
  logic dfi_div_next;

  assign dfi_div_next = div_sync_q ? 1'b0 : ~dfi_div_q;

  always_ff @(posedge clk_root) begin
    dfi_div_q <= dfi_div_next;
  end

  // DIVIDE BY FOUR
  // The reference count takes the phase of the pulse at once, and the clock count follows it only by
  // waiting at the end of its low phase, so a clk_cfg cycle can grow but never shrink. A pulse while clk_dfi
  // is in reset (power-on) loads the clock count directly, which also gives it a value from an unknown start.
  logic [1:0] cfg_reference_q;
  logic [1:0] cfg_reference_next;
  logic [1:0] cfg_count_q;
  logic [1:0] cfg_count_next;

  assign cfg_reference_next = div_sync_q ? 2'd3 : cfg_reference_q + 2'd1;
  always_comb begin
    if (div_sync_q && dfi_rst) begin
      cfg_count_next = 2'd3;
    end else if (cfg_count_q == 2'd3 && cfg_reference_next != 2'd0) begin
      cfg_count_next = 2'd3;
    end else begin
      cfg_count_next = cfg_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    cfg_reference_q <= cfg_reference_next;
    cfg_count_q <= cfg_count_next;
  end

  // EDGE FLAGS FOR CLK_MC LOGIC
  assign dfi_edge = dfi_div_next & ~dfi_div_q;
  assign cfg_edge = (cfg_count_q == 2'd3) && (cfg_reference_next == 2'd0);

  // DIVIDED CLOCKS
  // Each divided clock is the root clock with all but one pulse in two (or four) gated off, so its rising
  // edges are root edges and its tree starts from a gate like any gated clk_mc branch. A clock taken from a
  // divider register would also lag the root by a register delay in zero-delay simulation, where its
  // registers would then sample clk_mc data of the same edge after it has changed. The test enable passes
  // every root pulse in test mode, which bypasses the dividers.
  lpc_clock_gate u_dfi_gate (
    .clk        (clk_root),
    .enable     (dfi_edge),
    .test_enable(test_mode),
    .gated_clk  (clk_dfi)
  );

  lpc_clock_gate u_cfg_gate (
    .clk        (clk_root),
    .enable     (cfg_edge),
    .test_enable(test_mode),
    .gated_clk  (clk_cfg)
  );

  // RESET SYNCHRONIZERS
  logic [2:0] mc_stage;
  logic [2:0] dfi_stage;
  logic [2:0] cfg_stage;
  logic       mc_sync_n;
  logic       dfi_sync_n;
  logic       cfg_sync_n;

  lpc_sync u_sync_mc (
    .clk    (clk_root),
    .d      (rst_mc_n),
    .stage_q(mc_stage),
    .q      (mc_sync_n)
  );

  lpc_sync u_sync_dfi (
    .clk    (clk_dfi),
    .d      (rst_dfi_n),
    .stage_q(dfi_stage),
    .q      (dfi_sync_n)
  );

  lpc_sync u_sync_cfg (
    .clk    (clk_cfg),
    .d      (rst_cfg_n),
    .stage_q(cfg_stage),
    .q      (cfg_sync_n)
  );

  // RESET REGISTERS
  // Each synchronized reset drives the domain through one more register of its own clock, so that the
  // synchronizer's last stage may also feed the ready hold, one cycle ahead of the reset, while its first two
  // stages feed only the next stage.
  logic mc_reset_n_q;
  logic dfi_reset_n_q;
  logic cfg_reset_n_q;

  always_ff @(posedge clk_root) begin
    mc_reset_n_q <= mc_sync_n;
  end

  always_ff @(posedge clk_dfi) begin
    dfi_reset_n_q <= dfi_sync_n;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_reset_n_q <= cfg_sync_n;
  end

  // TEST BYPASS
  // Test mode takes the reset ports directly, so that capture can control them. Each bypass is a mux cell of its
  // own, because synthesis folded a plain mux into the logic beside it with a consensus term, through which the raw
  // reset still reached registers structurally.
  logic mc_reset_n;
  logic dfi_reset_n;
  logic cfg_reset_n;
  logic mc_run;
  logic dfi_run;
  logic cfg_run;

  lpc_test_bypass u_mc_reset_bypass (
    .functional(mc_reset_n_q),
    .test      (rst_mc_n),
    .test_mode (test_mode),
    .out       (mc_reset_n)
  );

  lpc_test_bypass u_dfi_reset_bypass (
    .functional(dfi_reset_n_q),
    .test      (rst_dfi_n),
    .test_mode (test_mode),
    .out       (dfi_reset_n)
  );

  lpc_test_bypass u_cfg_reset_bypass (
    .functional(cfg_reset_n_q),
    .test      (rst_cfg_n),
    .test_mode (test_mode),
    .out       (cfg_reset_n)
  );

  // Readies fall with the synchronizer's last stage, one cycle before the reset register, and rise with the
  // reset register, when the reset ends.
  lpc_test_bypass u_mc_hold_bypass (
    .functional(mc_sync_n & mc_reset_n_q),
    .test      (rst_mc_n),
    .test_mode (test_mode),
    .out       (mc_run)
  );

  lpc_test_bypass u_dfi_hold_bypass (
    .functional(dfi_sync_n & dfi_reset_n_q),
    .test      (rst_dfi_n),
    .test_mode (test_mode),
    .out       (dfi_run)
  );

  lpc_test_bypass u_cfg_hold_bypass (
    .functional(cfg_sync_n & cfg_reset_n_q),
    .test      (rst_cfg_n),
    .test_mode (test_mode),
    .out       (cfg_run)
  );

  assign mc_rst = ~mc_reset_n;
  assign dfi_rst = ~dfi_reset_n;
  assign cfg_rst = ~cfg_reset_n;
  assign mc_hold = ~mc_run;
  assign dfi_hold = ~dfi_run;
  assign cfg_hold = ~cfg_run;

  // DIVIDER SYNC CHECK
  logic sync_in_phase;

  assign sync_in_phase = dfi_div_q && (cfg_count_q == 2'd2) && (cfg_reference_q == 2'd2);
  assign sync_error = div_sync_q && !sync_in_phase && !dfi_rst;

  // CLK_DFI PHASE OUTPUT
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      sch_dfi_phase <= 1'b0;
    end else begin
      sch_dfi_phase <= ~sch_dfi_phase;
    end
  end

endmodule
