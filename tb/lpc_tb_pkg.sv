package lpc_tb_pkg;

  typedef logic [1023:0] pair_t;
  typedef logic [511:0] access_t;

  localparam int DEPTH = 32;                  // ADDRESS_MATCH_DEPTH of this build
  localparam logic [31:0] ID_VALUE = 32'h4C50_0120;
  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] ENABLE_RESET = 32'h7E;
  localparam logic [31:0] ENABLE_MASK = 32'h7E;

  // REGISTER MAP
  localparam logic [15:0] REG_CONTROL = 16'h00;
  localparam logic [15:0] REG_ENABLE = 16'h04;
  localparam logic [15:0] REG_STATUS = 16'h08;
  localparam logic [15:0] REG_ID = 16'h0C;
  localparam logic [15:0] REG_COUNTERS = 16'h10;
  localparam int COUNTERS = 11;
  localparam int WRITE_PAIRS = 0;
  localparam int READ_PAIRS = 1;
  localparam int FORWARDED_READS = 2;
  localparam int SECOND_FETCHES = 3;
  localparam int PLAIN_PAIRS = 4;
  localparam int ENCODED_PAIRS = 4;           // ENCODED_PAIRS_k is counter 4 + k

  // ENCODINGS
  function automatic int word_bytes(int encoding);
    case (encoding)
      2, 3, 6: return 8;
      4: return 2;
      5: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic int delta_bits(int encoding);
    case (encoding)
      3, 5: return 8;
      4: return 4;
      6: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] word_mask(int width);
    if (width == 8)
      return '1;
    return (64'd1 << (8 * width)) - 64'd1;
  endfunction

  function automatic logic [63:0] word_at(pair_t pair, int width, int index);
    pair_t shifted = pair >> (8 * width * index);
    return shifted[63:0] & word_mask(width);
  endfunction

  function automatic bit fits(pair_t pair, int encoding);
    int width = word_bytes(encoding);
    int bits = delta_bits(encoding);
    logic [63:0] mask = word_mask(width);
    logic [63:0] base;
    logic [63:0] difference;
    if (encoding == 0)
      return 1;
    if (encoding == 1)
      return pair == '0;
    if (encoding < 0 || encoding > 6)
      return 0;
    base = word_at(pair, width, 0);
    for (int i = 1; i < 128 / width; i++) begin
      difference = (word_at(pair, width, i) - base) & mask;
      if (bits == 0) begin
        if (difference != 0)
          return 0;
      end else if (((difference + (64'd1 << (bits - 1))) & mask) >= (64'd1 << bits)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int choose(pair_t pair, logic [31:0] control, logic [31:0] enables);
    if (!control[0])
      return 0;
    for (int encoding = 1; encoding <= 6; encoding++)
      if (enables[encoding] && fits(pair, encoding))
        return encoding;
    return 0;
  endfunction

  function automatic access_t pack(pair_t pair, int encoding);
    int width = word_bytes(encoding);
    int bits = delta_bits(encoding);
    logic [63:0] mask = word_mask(width);
    logic [63:0] base;
    logic [63:0] field;
    access_t access = access_t'(encoding);
    if (width == 0)
      return access;
    base = word_at(pair, width, 0);
    access |= access_t'(base) << 8;
    if (bits == 0)
      return access;
    for (int i = 0; i < 128 / width; i++) begin
      field = (word_at(pair, width, i) - base) & ((64'd1 << bits) - 64'd1);
      access |= access_t'(field) << (8 + 8 * width + bits * i);
    end
    return access;
  endfunction

  function automatic pair_t unpack(access_t access, int encoding);
    int width = word_bytes(encoding);
    int bits = delta_bits(encoding);
    logic [63:0] mask = word_mask(width);
    logic [63:0] base;
    logic [63:0] field;
    access_t shifted;
    pair_t pair = '0;
    if (width == 0)
      return pair;
    shifted = access >> 8;
    base = shifted[63:0] & mask;
    for (int i = 0; i < 128 / width; i++) begin
      field = 0;
      if (bits != 0) begin
        shifted = access >> (8 + 8 * width + bits * i);
        field = shifted[63:0] & ((64'd1 << bits) - 64'd1);
        if (field[bits - 1])
          field |= ~((64'd1 << bits) - 64'd1);
      end
      pair |= pair_t'((base + field) & mask) << (8 * width * i);
    end
    return pair;
  endfunction

  function automatic int flag_id(logic [7:0] flag);
    if (flag[3:0] >= 1 && flag[3:0] <= 6)
      return int'(flag[3:0]);
    return 0;
  endfunction

  function automatic string encoding_name(int encoding);
    case (encoding)
      0: return "plain";
      1: return "zero";
      2: return "repeat";
      3: return "base8-delta8";
      4: return "base2-delta4";
      5: return "base4-delta8";
      6: return "base8-delta16";
      default: return "undefined";
    endcase
  endfunction

endpackage
