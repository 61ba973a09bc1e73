// Fit tests of the pattern and base-plus-delta encodings on one line pair.
module lpc_compressor_test (
  input  logic [1023:0] pair,
  output logic [6:1]    fits     // by encoding id
);

  // A word fits D delta bits when (word - lower) mod 2^W is below 2^D, with lower = base - 2^(D-1).
  // Its upper bits must then equal those of lower when its low bits reach the low bits of lower,
  // and those of lower + 2^D otherwise. Both are constants of the pair, so each word needs two
  // equality compares and one D-bit magnitude compare.

  // 8-BYTE WORDS
  // The tests of this size need the top 48 bits compared with the base top and with one
  // neighbour only, which lies above it when base bit 15 is set and below it otherwise. The
  // middle byte likewise has one neighbour, set by base bit 7.
  logic [63:0] base64;
  logic [47:0] top_base;
  logic [47:0] top_neighbour;
  logic [7:0]  middle_base;
  logic [7:0]  middle_neighbour;
  logic        middle_carry;
  logic [15:0] lower64_low16;
  logic [7:0]  lower64_low8;
  logic [15:1] repeat_word;
  logic [15:1] fit64_delta8;
  logic [15:1] fit64_delta16;

  assign base64 = pair[63:0];
  assign top_base = base64[63:16];
  assign top_neighbour = base64[15] ? top_base + 48'd1 : top_base - 48'd1;
  assign middle_base = base64[15:8];
  assign middle_neighbour = base64[7] ? middle_base + 8'd1 : middle_base - 8'd1;
  assign middle_carry = base64[7] ? middle_base == 8'hff : middle_base == 8'h00;
  assign lower64_low16 = base64[15:0] ^ 16'h8000;
  assign lower64_low8 = base64[7:0] ^ 8'h80;

  for (genvar i = 1; i < 16; i++) begin : g_word64
    logic [63:0] word;
    logic        reaches16;
    logic        reaches8;
    logic        top_is_base;
    logic        top_is_neighbour;
    logic        middle_is_base;
    logic        middle_is_neighbour;
    logic        upper_is_base;
    logic        upper_is_neighbour;
    logic        match_lower16;
    logic        match_next16;
    logic        match_lower8;
    logic        match_next8;

    assign word = pair[64*i +: 64];

    // Low compares
    assign reaches16 = word[15:0] >= lower64_low16;
    assign reaches8 = word[7:0] >= lower64_low8;

    // Top and middle compares
    assign top_is_base = word[63:16] == top_base;
    assign top_is_neighbour = word[63:16] == top_neighbour;
    assign middle_is_base = word[15:8] == middle_base;
    assign middle_is_neighbour = word[15:8] == middle_neighbour;

    // Bits 63:8 against base[63:8] and its neighbour
    assign upper_is_base = top_is_base && middle_is_base;
    assign upper_is_neighbour = middle_is_neighbour && (middle_carry ? top_is_neighbour : top_is_base);

    assign repeat_word[i] = upper_is_base && word[7:0] == base64[7:0];

    assign match_lower16 = base64[15] ? top_is_base : top_is_neighbour;
    assign match_next16 = base64[15] ? top_is_neighbour : top_is_base;
    assign fit64_delta16[i] = reaches16 ? match_lower16 : match_next16;

    assign match_lower8 = base64[7] ? upper_is_base : upper_is_neighbour;
    assign match_next8 = base64[7] ? upper_is_neighbour : upper_is_base;
    assign fit64_delta8[i] = reaches8 ? match_lower8 : match_next8;
  end

  // 4-BYTE WORDS
  logic [31:0] base32;
  logic [31:0] lower32;
  logic [31:8] next32;
  logic [31:1] fit32;

  assign base32 = pair[31:0];
  assign lower32 = base32 - 32'd128;
  assign next32 = base32[31:8] + 24'(base32[7]);

  for (genvar i = 1; i < 32; i++) begin : g_word32
    logic [31:0] word;
    logic        reaches;

    assign word = pair[32*i +: 32];
    assign reaches = word[7:0] >= lower32[7:0];
    assign fit32[i] = reaches ? word[31:8] == lower32[31:8] : word[31:8] == next32;
  end

  // 2-BYTE WORDS
  logic [15:0] base16;
  logic [15:0] lower16;
  logic [15:4] next16;
  logic [63:1] fit16;

  assign base16 = pair[15:0];
  assign lower16 = base16 - 16'd8;
  assign next16 = base16[15:4] + 12'(base16[3]);

  for (genvar i = 1; i < 64; i++) begin : g_word16
    logic [15:0] word;
    logic        reaches;

    assign word = pair[16*i +: 16];
    assign reaches = word[3:0] >= lower16[3:0];
    assign fit16[i] = reaches ? word[15:4] == lower16[15:4] : word[15:4] == next16;
  end

  // RESULTS
  assign fits[1] = &repeat_word && base64 == 64'd0;
  assign fits[2] = &repeat_word;
  assign fits[3] = &fit64_delta8;
  assign fits[4] = &fit16;
  assign fits[5] = &fit32;
  assign fits[6] = &fit64_delta16;

endmodule
