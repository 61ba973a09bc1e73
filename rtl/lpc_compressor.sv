// Compressor of the write path: picks the smallest enabled encoding that fits a pair and packs it.
module lpc_compressor (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          compress_enable,
  input  logic [6:1]    encoding_enable,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_pair,
  input  logic [30:0]   in_addr,
  input  logic [5:0]    in_slot,
  input  logic          out_room,
  output logic          out_valid,
  output logic          out_plain,
  output logic [3:0]    out_encoding,
  output logic [511:0]  out_data0,
  output logic [511:0]  out_data1,
  output logic [30:0]   out_addr,
  output logic [5:0]    out_slot
);

  // INPUT REGISTER
  // The pair comes from the staging banks, so it is registered before any logic. in_ready stays
  // low in the cycle after a transfer, so the register holds each pair for two cycles: the fit
  // tests read it in the first and the packer in the second.
  logic          load;
  logic          input_clk;
  logic [1023:0] pair;
  logic [30:0]   pair_addr;
  logic [5:0]    pair_slot;
  logic [6:1]    pair_enable;
  logic          test_valid;

  assign load = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= out_room && !load;
    end
  end

  lpc_clock_gate u_input_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    pair <= in_pair;
    pair_addr <= in_addr;
    pair_slot <= in_slot;
    pair_enable <= encoding_enable & {6{compress_enable}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= load;
    end
  end

  // FIT TESTS
  logic [6:1] fits;
  logic [6:1] candidate;
  logic       pack_valid;

  lpc_compressor_test u_test (
    .pair(pair),
    .fits(fits)
  );

  always_ff @(posedge clk) begin
    candidate <= fits & pair_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= test_valid;
    end
  end

  // ENCODING CHOICE
  logic [6:0] select;
  logic [3:0] encoding;

  always_comb begin
    select = 7'b0000001;
    encoding = 4'd0;
    for (int id = 6; id >= 1; id--) begin
      if (candidate[id]) begin
        select = 7'(1) << id;
        encoding = 4'(id);
      end
    end
  end

  // DELTAS
  // Only the low D bits of each difference are packed, so the subtractions are D bits wide.
  logic [255:0] delta64;
  logic [255:0] delta32;
  logic [255:0] delta16;

  for (genvar i = 0; i < 16; i++) begin : g_delta64
    assign delta64[16*i +: 16] = pair[64*i +: 16] - pair[15:0];
  end

  for (genvar i = 0; i < 32; i++) begin : g_delta32
    assign delta32[8*i +: 8] = pair[32*i +: 8] - pair[7:0];
  end

  for (genvar i = 0; i < 64; i++) begin : g_delta16
    assign delta16[4*i +: 4] = pair[16*i +: 4] - pair[3:0];
  end

  // PACKER
  logic [511:0] access;

  lpc_compressor_pack u_pack (
    .half   (pair[511:0]),
    .delta64(delta64),
    .delta32(delta32),
    .delta16(delta16),
    .select (select),
    .access (access)
  );

  // OUTPUT REGISTER
  // Half 1 is loaded for plain pairs only, because a compressed pair leaves it unused.
  logic output_clk;
  logic half1_clk;

  lpc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (pack_valid),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  lpc_clock_gate u_half1_gate (
    .clk        (clk),
    .enable     (pack_valid && select[0]),
    .test_enable(test_enable),
    .gated_clk  (half1_clk)
  );

  always_ff @(posedge output_clk) begin
    out_plain <= select[0];
    out_encoding <= encoding;
    out_data0 <= access;
    out_addr <= pair_addr;
    out_slot <= pair_slot;
  end

  always_ff @(posedge half1_clk) begin
    out_data1 <= pair[1023:512];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pack_valid;
    end
  end

endmodule
