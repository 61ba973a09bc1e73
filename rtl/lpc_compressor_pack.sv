// Packs the chosen encoding of a line pair into one 64-byte access, or passes half 0 when plain.
module lpc_compressor_pack (
  input  logic [511:0] half,      // half 0 of the pair
  input  logic [255:0] delta64,   // 16 x 16 bits, low part of word64[i] - word64[0]
  input  logic [255:0] delta32,   // 32 x 8 bits
  input  logic [255:0] delta16,   // 64 x 4 bits
  input  logic [6:0]   select,    // one-hot, bit 0 plain, else the encoding id
  output logic [511:0] access
);

  // FIXED LAYOUTS
  logic [511:0] access_zero;
  logic [511:0] access_repeat;
  logic [511:0] access_base8_delta8;
  logic [511:0] access_base2_delta4;
  logic [511:0] access_base4_delta8;
  logic [511:0] access_base8_delta16;

  always_comb begin
    access_zero = '0;
    access_zero[7:0] = 8'd1;

    access_repeat = '0;
    access_repeat[7:0] = 8'd2;
    access_repeat[71:8] = half[63:0];

    access_base8_delta8 = '0;
    access_base8_delta8[7:0] = 8'd3;
    access_base8_delta8[71:8] = half[63:0];
    for (int i = 0; i < 16; i++) begin
      access_base8_delta8[72 + 8*i +: 8] = delta64[16*i +: 8];
    end

    access_base2_delta4 = '0;
    access_base2_delta4[7:0] = 8'd4;
    access_base2_delta4[23:8] = half[15:0];
    for (int i = 0; i < 64; i++) begin
      access_base2_delta4[24 + 4*i +: 4] = delta16[4*i +: 4];
    end

    access_base4_delta8 = '0;
    access_base4_delta8[7:0] = 8'd5;
    access_base4_delta8[39:8] = half[31:0];
    for (int i = 0; i < 32; i++) begin
      access_base4_delta8[40 + 8*i +: 8] = delta32[8*i +: 8];
    end

    access_base8_delta16 = '0;
    access_base8_delta16[7:0] = 8'd6;
    access_base8_delta16[71:8] = half[63:0];
    for (int i = 0; i < 16; i++) begin
      access_base8_delta16[72 + 16*i +: 16] = delta64[16*i +: 16];
    end
  end

  // SELECT
  assign access = ({512{select[0]}} & half)
                | ({512{select[1]}} & access_zero)
                | ({512{select[2]}} & access_repeat)
                | ({512{select[3]}} & access_base8_delta8)
                | ({512{select[4]}} & access_base2_delta4)
                | ({512{select[5]}} & access_base4_delta8)
                | ({512{select[6]}} & access_base8_delta16);

endmodule
