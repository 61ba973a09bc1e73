// Reassembly buffer that collects returned halves by read id and hands complete pairs to the decompressor.
module lpc_reassembly (
  input  logic          clk,
  input  logic          rst,
  input  logic          clk_dfi,
  input  logic          dfi_rst,
  input  logic          dfi_edge,
  input  logic          test_enable,

  input  logic          sch_rd_valid,
  input  logic [511:0]  sch_rd_data,

  input  logic          fill_valid,
  input  logic [5:0]    fill_id,
  input  logic          fill_half,

  input  logic          complete_valid,
  output logic          complete_ready,
  input  logic [5:0]    complete_id,
  input  logic [7:0]    complete_tag,
  input  logic [3:0]    complete_encoding,
  input  logic          return_room,

  output logic          out_valid,
  output logic [1023:0] out_data,
  output logic [3:0]    out_encoding,
  output logic [7:0]    out_tag
);

  // READ DATA PORT REGISTER
  logic         port_gated_clk;
  logic [511:0] port_data;

  lpc_clock_gate u_port_gate (
    .clk        (clk_dfi),
    .enable     (sch_rd_valid && !dfi_rst),
    .test_enable(test_enable),
    .gated_clk  (port_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    port_data <= sch_rd_data;
  end

  // READ PHASE
  // Fills come only in the clk_mc cycle that begins at a clk_dfi edge, so completion reads take the other
  // cycles and the two never meet on a bank.
  logic fill_phase;

  always_ff @(posedge clk) begin
    fill_phase <= dfi_edge;
  end

  assign complete_ready = return_room && !fill_phase;

  // BANKS
  logic         read;
  logic         read_plain;
  logic [5:0]   address;
  logic [255:0] bank_data [4];

  assign read = complete_valid && complete_ready;
  assign read_plain = complete_encoding == 4'd0 || complete_encoding > 4'd6;
  assign address = fill_valid ? fill_id : complete_id;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic HALF = bank >= 2;

    logic fill_bank;
    logic read_bank;

    assign fill_bank = fill_valid && fill_half == HALF;
    assign read_bank = read && (!HALF || read_plain);

    lpc_sram_64x256 u_bank (
      .clk       (clk),
      .enable    (fill_bank || read_bank),
      .write     (fill_bank),
      .address   (address),
      .write_data(port_data[256 * (bank % 2) +: 256]),
      .read_data (bank_data[bank])
    );
  end

  // READ STAGE
  logic       read_q;
  logic       plain_q;
  logic [3:0] encoding_q;
  logic [7:0] tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      plain_q <= read_plain;
      encoding_q <= complete_encoding;
      tag_q <= complete_tag;
    end
  end

  // OUTPUT REGISTER
  // Banks 2 and 3 are not read for a compressed pair, so the upper half keeps its old value, which the
  // decompressor ignores for encodings 1 to 6.
  logic         low_gated_clk;
  logic         high_gated_clk;
  logic [511:0] out_low;
  logic [511:0] out_high;

  lpc_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(test_enable),
    .gated_clk  (low_gated_clk)
  );

  lpc_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (read_q && plain_q),
    .test_enable(test_enable),
    .gated_clk  (high_gated_clk)
  );

  always_ff @(posedge low_gated_clk) begin
    out_low <= {bank_data[1], bank_data[0]};
    out_encoding <= encoding_q;
    out_tag <= tag_q;
  end

  always_ff @(posedge high_gated_clk) begin
    out_high <= {bank_data[3], bank_data[2]};
  end

  assign out_data = {out_high, out_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_q;
    end
  end

endmodule
