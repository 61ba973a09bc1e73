// Four-state check that no control output is unknown after the power-on reset.
`timescale 1ns/1ps

module lpc_xcheck_tb;
  localparam real PERIOD_NS = 0.909;
  localparam int RESET_CYCLES = 80;
  localparam int DIV_SYNC_CYCLE = 20;
  localparam int SECOND_PULSE_CYCLE = 44;
  localparam int CHECK_CYCLES = 256;

  // CLOCK AND RESETS
  logic clk_mc = 1'b0;
  logic div_sync = 1'b0;
  logic rst_mc_n = 1'b0;
  logic rst_dfi_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk_mc = ~clk_mc;

  // INPUTS
  // Valids and requests are low, readies are in a legal state, and every payload is unknown, so that any
  // path from data into control shows as x.
  logic         host_req_valid = 1'b0;
  logic         host_req_write = 1'bx;
  logic [30:0]  host_req_addr = 'x;
  logic [7:0]   host_req_tag = 'x;
  logic         host_wdata_valid = 1'b0;
  logic [255:0] host_wdata = 'x;
  logic         host_rdata_ready = 1'b1;
  logic         sch_wr_ready = 1'b0;
  logic         sch_rd_cmd_ready = 1'b0;
  logic         sch_rd_valid = 1'b0;
  logic [511:0] sch_rd_data = 'x;
  logic [7:0]   sch_rd_flag = 'x;
  logic [5:0]   sch_rd_id = 'x;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;

  // OUTPUTS
  logic         host_req_ready;
  logic         host_wdata_ready;
  logic         host_rdata_valid;
  logic [255:0] host_rdata;
  logic [7:0]   host_rdata_tag;
  logic         sch_wr_valid;
  logic [31:0]  sch_wr_addr;
  logic [511:0] sch_wr_data;
  logic [7:0]   sch_wr_flag;
  logic         sch_rd_cmd_valid;
  logic [31:0]  sch_rd_cmd_addr;
  logic [5:0]   sch_rd_cmd_id;
  logic         sch_dfi_phase;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_cfg_phase;
  logic [15:0]  scan_out;

  lpc dut (
    .clk_mc           (clk_mc),
    .clk_scan         (1'b0),
    .div_sync         (div_sync),
    .rst_mc_n         (rst_mc_n),
    .rst_dfi_n        (rst_dfi_n),
    .rst_cfg_n        (rst_cfg_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_write   (host_req_write),
    .host_req_addr    (host_req_addr),
    .host_req_tag     (host_req_tag),
    .host_wdata_valid (host_wdata_valid),
    .host_wdata_ready (host_wdata_ready),
    .host_wdata       (host_wdata),
    .host_rdata_valid (host_rdata_valid),
    .host_rdata_ready (host_rdata_ready),
    .host_rdata       (host_rdata),
    .host_rdata_tag   (host_rdata_tag),
    .sch_wr_valid     (sch_wr_valid),
    .sch_wr_ready     (sch_wr_ready),
    .sch_wr_addr      (sch_wr_addr),
    .sch_wr_data      (sch_wr_data),
    .sch_wr_flag      (sch_wr_flag),
    .sch_rd_cmd_valid (sch_rd_cmd_valid),
    .sch_rd_cmd_ready (sch_rd_cmd_ready),
    .sch_rd_cmd_addr  (sch_rd_cmd_addr),
    .sch_rd_cmd_id    (sch_rd_cmd_id),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_data      (sch_rd_data),
    .sch_rd_flag      (sch_rd_flag),
    .sch_rd_id        (sch_rd_id),
    .sch_dfi_phase    (sch_dfi_phase),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_cfg_phase    (reg_cfg_phase),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // CONTROL OUTPUTS
  logic [7:0] control;
  string control_names [8] = '{"reg_cfg_phase", "sch_dfi_phase", "reg_ack", "sch_rd_cmd_valid", "sch_wr_valid",
                               "host_rdata_valid", "host_wdata_ready", "host_req_ready"};

  assign control = {host_req_ready, host_wdata_ready, host_rdata_valid, sch_wr_valid, sch_rd_cmd_valid, reg_ack,
                    sch_dfi_phase, reg_cfg_phase};

  // POWER-ON RESET
  // The scheduler readies stay low until rst_dfi_n is released, as the interface requires.
  int unknown_cycles = 0;
  bit skip_div_sync;

  initial begin
    skip_div_sync = $test$plusargs("skip_div_sync");
    repeat (DIV_SYNC_CYCLE) @(posedge clk_mc);
    // The first pulse gives the /2 divider a value, and with it clk_dfi and its reset. Only the second finds
    // clk_dfi in reset and loads the /4 divider, and it comes 40 or more cycles after the resets are asserted, as the
    // power-on rule asks. Hardware starts with some value in every divider register, so one pulse is enough there.
    if (!skip_div_sync) begin
      div_sync <= 1'b1;
      @(posedge clk_mc);
      div_sync <= 1'b0;
    end
    repeat (SECOND_PULSE_CYCLE - DIV_SYNC_CYCLE - 2) @(posedge clk_mc);
    if (!skip_div_sync) begin
      div_sync <= 1'b1;
      @(posedge clk_mc);
      div_sync <= 1'b0;
    end
    repeat (RESET_CYCLES - SECOND_PULSE_CYCLE) @(posedge clk_mc);
    rst_mc_n <= 1'b1;
    rst_dfi_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    sch_wr_ready <= 1'b1;
    sch_rd_cmd_ready <= 1'b1;

    // CHECK
    // Outputs are sampled between clk_mc edges, from the release on.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_mc);
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 8) begin
          for (int i = 0; i < 8; i++) begin
            if ($isunknown(control[i])) begin
              $display("XCHECK cycle %0d after release: %s is %b", cycle, control_names[i], control[i]);
            end
          end
        end
      end
    end

    if (unknown_cycles > 0) begin
      $error("XCHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles,
             CHECK_CYCLES);
    end else begin
      $display("XCHECK PASS: control outputs known in all %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
