// Register port with settings, status and event counters.
module lpc_regs #(
  parameter int ADDRESS_MATCH_DEPTH = 48
) (
  input  logic        clk_mc,
  input  logic        mc_rst,
  input  logic        cfg_edge,          // clk_mc: the next edge is a clk_cfg rising edge
  input  logic        clk_cfg,
  input  logic        cfg_rst,
  input  logic        cfg_hold,
  input  logic [10:0] events,            // clk_mc pulses, one bit a counter
  input  logic        sync_error,        // clk_mc pulse

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_cfg_phase,

  output logic        compress_enable,
  output logic [6:1]  encoding_enable
);

  localparam int COUNTERS = 11;

  // EVENT HANDOFF TO CLK_CFG
  // Each event is added to a small pending count in clk_mc. At a clk_cfg edge the counter takes the count
  // as it stood before the edge, while clk_mc restarts it from the events of that same cycle, so nothing is
  // counted twice or lost. A clk_cfg cycle lasts at most seven clk_mc cycles, which three bits hold.
  logic [2:0] pending_q [COUNTERS];
  logic       pending_error_q;

  always_ff @(posedge clk_mc) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (mc_rst) begin
        pending_q[index] <= 3'd0;
      end else if (cfg_edge) begin
        pending_q[index] <= {2'b00, events[index]};
      end else begin
        pending_q[index] <= pending_q[index] + {2'b00, events[index]};
      end
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_rst) begin
      pending_error_q <= 1'b0;
    end else if (cfg_edge) begin
      pending_error_q <= sync_error;
    end else begin
      pending_error_q <= pending_error_q | sync_error;
    end
  end

  // REQUEST INPUT REGISTERS
  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [6:0]  wdata_q;                 // only the settings bits are stored

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata[6:0];
  end

  // HANDSHAKE
  // The requester holds reg_req for a cycle or two after the ack, so a request is served once and the
  // port waits for reg_req to fall before it takes the next.
  logic busy_q;
  logic serve;

  assign serve = req_q && !busy_q && !cfg_hold;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      busy_q <= 1'b0;
    end else if (serve) begin
      busy_q <= 1'b1;
    end else if (!req_q) begin
      busy_q <= 1'b0;
    end
  end

  // ADDRESS DECODE
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_ENCODING = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_ID = 16'h000C;
  localparam logic [15:0] ADDRESS_COUNTER = 16'h0010;

  logic write_control;
  logic write_encoding;
  logic write_status;
  logic clear_counters;

  assign write_control = serve && write_q && addr_q == ADDRESS_CONTROL;
  assign write_encoding = serve && write_q && addr_q == ADDRESS_ENCODING;
  assign write_status = serve && write_q && addr_q == ADDRESS_STATUS;
  assign clear_counters = write_control && wdata_q[1];

  // SETTINGS
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      compress_enable <= 1'b1;
    end else if (write_control) begin
      compress_enable <= wdata_q[0];
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      encoding_enable <= 6'b111111;
    end else if (write_encoding) begin
      encoding_enable <= wdata_q[6:1];
    end
  end

  // STATUS
  logic div_sync_error_q;

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      div_sync_error_q <= 1'b0;
    end else if (pending_error_q) begin
      div_sync_error_q <= 1'b1;
    end else if (write_status && wdata_q[0]) begin
      div_sync_error_q <= 1'b0;
    end
  end

  // COUNTERS
  logic [31:0] counter_q [COUNTERS];

  always_ff @(posedge clk_cfg) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (cfg_rst || clear_counters) begin
        counter_q[index] <= 32'd0;
      end else begin
        counter_q[index] <= counter_q[index] + {29'd0, pending_q[index]};
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (addr_q == ADDRESS_CONTROL) begin
      read_value = {31'd0, compress_enable};
    end
    if (addr_q == ADDRESS_ENCODING) begin
      read_value = {25'd0, encoding_enable, 1'b0};
    end
    if (addr_q == ADDRESS_STATUS) begin
      read_value = {31'd0, div_sync_error_q};
    end
    if (addr_q == ADDRESS_ID) begin
      read_value = {16'h4C50, 8'h01, 8'(ADDRESS_MATCH_DEPTH)};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (addr_q == ADDRESS_COUNTER + 16'(4 * index)) begin
        read_value = counter_q[index];
      end
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= serve;
      reg_rdata <= (serve && !write_q) ? read_value : 32'd0;
    end
  end

  // CLK_CFG PHASE OUTPUT
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      reg_cfg_phase <= 1'b0;
    end else begin
      reg_cfg_phase <= ~reg_cfg_phase;
    end
  end

endmodule
