// Decompressor of the read path: expands one access to a line pair, or passes a plain pair.
module lpc_decompressor (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  input  logic [3:0]    in_encoding,
  input  logic [7:0]    in_tag,
  output logic          out_valid,
  output logic [1023:0] out_pair,
  output logic [7:0]    out_tag
);

  // The inputs come straight from the output register of the reassembly, so the expansion needs
  // no input register of its own.

  // ENCODING DECODE
  logic is_zero;
  logic is_base8;
  logic is_base8_delta8;
  logic is_base8_delta16;
  logic is_base2;
  logic is_base4;
  logic is_plain;

  assign is_zero = in_encoding == 4'd1;
  assign is_base8_delta8 = in_encoding == 4'd3;
  assign is_base8_delta16 = in_encoding == 4'd6;
  assign is_base8 = in_encoding == 4'd2 || is_base8_delta8 || is_base8_delta16;
  assign is_base2 = in_encoding == 4'd4;
  assign is_base4 = in_encoding == 4'd5;
  assign is_plain = !(is_zero || is_base8 || is_base2 || is_base4);

  // Each word is base + delta. The low D bits take a D-bit add, and the upper bits are the base's
  // own, or the base's plus or minus one, as the carry and the delta sign say. Those neighbours are
  // computed once for all words.

  // 8-BYTE WORDS
  // A delta8 is sign-extended to 16 bits, so repeat, base8-delta8 and base8-delta16 share the adds.
  logic [63:0]   base64;
  logic [47:0]   top64_above;
  logic [47:0]   top64_below;
  logic [1023:0] words64;

  assign base64 = in_data[71:8];
  assign top64_above = base64[63:16] + 48'd1;
  assign top64_below = base64[63:16] - 48'd1;

  for (genvar i = 0; i < 16; i++) begin : g_word64
    logic [15:0] delta;
    logic [16:0] low;
    logic        sign;

    always_comb begin
      delta = 16'h0000;
      if (is_base8_delta16) begin
        delta = in_data[72 + 16*i +: 16];
      end else if (is_base8_delta8) begin
        delta = {{8{in_data[72 + 8*i + 7]}}, in_data[72 + 8*i +: 8]};
      end
    end

    assign low = {1'b0, base64[15:0]} + {1'b0, delta};
    assign sign = delta[15];
    assign words64[64*i +: 16] = low[15:0];
    assign words64[64*i + 16 +: 48] = (low[16] == sign) ? base64[63:16] : (low[16] ? top64_above : top64_below);
  end

  // 4-BYTE WORDS
  logic [31:0]   base32;
  logic [23:0]   top32_above;
  logic [23:0]   top32_below;
  logic [1023:0] words32;

  assign base32 = in_data[39:8];
  assign top32_above = base32[31:8] + 24'd1;
  assign top32_below = base32[31:8] - 24'd1;

  for (genvar i = 0; i < 32; i++) begin : g_word32
    logic [7:0] delta;
    logic [8:0] low;

    assign delta = in_data[40 + 8*i +: 8];
    assign low = {1'b0, base32[7:0]} + {1'b0, delta};
    assign words32[32*i +: 8] = low[7:0];
    assign words32[32*i + 8 +: 24] = (low[8] == delta[7]) ? base32[31:8] : (low[8] ? top32_above : top32_below);
  end

  // 2-BYTE WORDS
  logic [15:0]   base16;
  logic [11:0]   top16_above;
  logic [11:0]   top16_below;
  logic [1023:0] words16;

  assign base16 = in_data[23:8];
  assign top16_above = base16[15:4] + 12'd1;
  assign top16_below = base16[15:4] - 12'd1;

  for (genvar i = 0; i < 64; i++) begin : g_word16
    logic [3:0] delta;
    logic [4:0] low;

    assign delta = in_data[24 + 4*i +: 4];
    assign low = {1'b0, base16[3:0]} + {1'b0, delta};
    assign words16[16*i +: 4] = low[3:0];
    assign words16[16*i + 4 +: 12] = (low[4] == delta[3]) ? base16[15:4] : (low[4] ? top16_above : top16_below);
  end

  // OUTPUT REGISTER
  logic          output_clk;
  logic [1023:0] pair;

  assign pair = ({1024{is_plain}} & in_data)
              | ({1024{is_base8}} & words64)
              | ({1024{is_base4}} & words32)
              | ({1024{is_base2}} & words16);

  lpc_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_pair <= pair;
    out_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
