// Unit testbench of the decompressor, alone and behind the compressor.
module lpc_decompressor_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          direct_valid = 1'b0;
  logic [1023:0] direct_data;
  logic [3:0]    direct_encoding;
  logic [7:0]    direct_tag;
  logic          in_valid;
  logic [1023:0] in_data;
  logic [3:0]    in_encoding;
  logic [7:0]    in_tag;
  logic          out_valid;
  logic [1023:0] out_pair;
  logic [7:0]    out_tag;

  always #5 clk = !clk;

  // COMPRESSOR IN FRONT
  logic          pair_valid = 1'b0;
  logic          pair_ready;
  logic [1023:0] pair_data;
  logic          pack_valid;
  logic          pack_plain;
  logic [3:0]    pack_encoding;
  logic [511:0]  pack_data0;
  logic [511:0]  pack_data1;
  logic [30:0]   pack_addr;
  logic [5:0]    pack_slot;

  lpc_compressor u_compressor (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .compress_enable(1'b1),
    .encoding_enable(6'b111111),
    .in_valid       (pair_valid),
    .in_ready       (pair_ready),
    .in_pair        (pair_data),
    .in_addr        (31'd0),
    .in_slot        (6'd0),
    .out_room       (1'b1),
    .out_valid      (pack_valid),
    .out_plain      (pack_plain),
    .out_encoding   (pack_encoding),
    .out_data0      (pack_data0),
    .out_data1      (pack_data1),
    .out_addr       (pack_addr),
    .out_slot       (pack_slot)
  );

  // Accesses come either from the testbench or from the compressor. Only half 0 of a compressed
  // access is read back, so half 1 is filled with noise.
  logic [511:0] noise;
  logic [7:0]   pack_tag = 8'd0;

  always @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      noise[32 * i +: 32] <= $urandom;
    end
    if (pack_valid) begin
      pack_tag <= pack_tag + 8'd1;
    end
  end

  assign in_valid = direct_valid || pack_valid;
  assign in_data = direct_valid ? direct_data : {pack_plain ? pack_data1 : noise, pack_data0};
  assign in_encoding = direct_valid ? direct_encoding : pack_encoding;
  assign in_tag = direct_valid ? direct_tag : pack_tag;

  lpc_decompressor u_dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_encoding(in_encoding),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_pair   (out_pair),
    .out_tag    (out_tag)
  );

  // REFERENCE
  function automatic int word_bytes(int id);
    case (id)
      4:       return 2;
      5:       return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int delta_bits(int id);
    case (id)
      3:       return 8;
      4:       return 4;
      5:       return 8;
      6:       return 16;
      default: return 0;
    endcase
  endfunction

  // Word i is the base plus the sign extension of delta i.
  function automatic logic [1023:0] expand(logic [1023:0] data, int id);
    logic [1023:0] pair = '0;
    logic [63:0]   base = '0;
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    if (id < 1 || id > 6) begin
      return data;
    end
    if (id == 1) begin
      return '0;
    end
    for (int b = 0; b < 8 * bytes; b++) begin
      base[b] = data[8 + b];
    end
    for (int i = 0; i < 128 / bytes; i++) begin
      logic [63:0] delta = '0;
      logic [63:0] word;
      for (int b = 0; b < 64 && bits > 0; b++) begin
        delta[b] = data[8 + 8 * bytes + bits * i + (b < bits ? b : bits - 1)];
      end
      word = base + delta;
      for (int b = 0; b < 8 * bytes; b++) begin
        pair[8 * bytes * i + b] = word[b];
      end
    end
    return pair;
  endfunction

  // STIMULUS
  function automatic logic [63:0] random_base();
    logic [63:0] base = {$urandom, $urandom};
    logic [15:0] edges [8] = '{16'h0000, 16'hffff, 16'h00ff, 16'hff00, 16'h7f80, 16'h807f, 16'h8000, 16'h7fff};
    case ($urandom_range(0, 5))
      0: base = '0;
      1: base = '1;
      2: base[15:0] = edges[$urandom_range(0, 7)];
      3: base[31:0] = {edges[$urandom_range(0, 7)], edges[$urandom_range(0, 7)]};
      4: base[63:48] = edges[$urandom_range(0, 7)];
      default: ;
    endcase
    return base;
  endfunction

  function automatic logic [1023:0] random_data();
    logic [1023:0] data;
    for (int i = 0; i < 32; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    return data;
  endfunction

  // Random access of an encoding, with every delta at an edge of its range one time in two
  function automatic logic [1023:0] make_access(int id);
    logic [1023:0] data = random_data();
    logic [63:0]   base = random_base();
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    logic at_edges = 1'($urandom_range(0, 1));
    for (int b = 0; b < 8 * bytes; b++) begin
      data[8 + b] = base[b];
    end
    for (int i = 0; i < 128 / bytes && bits > 0 && at_edges; i++) begin
      logic sign = 1'($urandom_range(0, 1));
      for (int b = 0; b < bits; b++) begin
        data[8 + 8 * bytes + bits * i + b] = (b == bits - 1) ? sign : !sign;
      end
    end
    return data;
  endfunction

  function automatic logic [1023:0] make_pair(int id);
    logic [1023:0] pair = '0;
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    logic [63:0] base = random_base();
    if (id == 0) begin
      return random_data();
    end
    if (id == 1) begin
      return '0;
    end
    for (int i = 0; i < 128 / bytes; i++) begin
      logic [63:0] word = base;
      if (bits > 0 && i > 0) begin
        longint low = -(longint'(1) << (bits - 1));
        longint high = (longint'(1) << (bits - 1)) - 1;
        case ($urandom_range(0, 3))
          0: word = base + 64'(low);
          1: word = base + 64'(high);
          default: word = base + 64'(low + longint'($urandom_range(0, 32'(high - low))));
        endcase
      end
      for (int b = 0; b < 8 * bytes; b++) begin
        pair[8 * bytes * i + b] = word[b];
      end
    end
    return pair;
  endfunction

  // CHECKER
  typedef struct {
    logic [1023:0] pair;
    logic [7:0]    tag;
    int            cycle;
  } expected_t;

  expected_t expected [$];
  expected_t sent [$];
  int        cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        round_trips = 0;
  int        latency = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && $isunknown(out_valid)) begin
      $display("ERROR cycle %0d: out_valid unknown", cycle);
      errors++;
    end
    if (!rst && in_valid) begin
      automatic expected_t item;
      if (direct_valid) begin
        item.pair = expand(in_data, int'(in_encoding));
      end else if (sent.size() == 0) begin
        $display("ERROR cycle %0d: compressor output without a pair", cycle);
        errors++;
      end else begin
        item.pair = sent.pop_front().pair;
        round_trips++;
      end
      item.tag = in_tag;
      item.cycle = cycle;
      expected.push_back(item);
    end
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without an access", cycle);
        errors++;
      end else begin
        automatic expected_t item = expected.pop_front();
        checked++;
        if (latency < 0) begin
          latency = cycle - item.cycle;
        end
        if (cycle - item.cycle != latency || latency > 4) begin
          $display("ERROR cycle %0d: latency %0d, first access took %0d", cycle, cycle - item.cycle, latency);
          errors++;
        end
        if (out_pair !== item.pair || out_tag !== item.tag) begin
          $display("ERROR cycle %0d: tag %0d, expected tag %0d", cycle, out_tag, item.tag);
          $display("  got      %h", out_pair);
          $display("  expected %h", item.pair);
          errors++;
        end
      end
    end
  end

  // DRIVERS
  // Both are called at a falling edge.
  task automatic send_access(logic [1023:0] data, logic [3:0] id, int gap);
    direct_valid = 1'b1;
    direct_data = data;
    direct_encoding = id;
    direct_tag = 8'($urandom);
    @(negedge clk);
    direct_valid = 1'b0;
    direct_data = 'x;
    repeat (gap) @(negedge clk);
  endtask

  task automatic send_pair(logic [1023:0] pair);
    automatic expected_t item;
    item.pair = pair;
    pair_valid = 1'b1;
    pair_data = pair;
    do begin
      @(posedge clk);
    end while (!pair_ready);
    sent.push_back(item);
    @(negedge clk);
    pair_valid = 1'b0;
    pair_data = 'x;
  endtask

  // TESTS
  initial begin
    repeat (4) @(posedge clk);
    if (out_valid) begin
      $display("ERROR: out_valid high in reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b0;

    // Every encoding id, back to back and spaced
    for (int n = 0; n < 300; n++) begin
      for (int id = 0; id < 16; id++) begin
        send_access(make_access(id), 4'(id), $urandom_range(0, 1) == 0 ? 0 : $urandom_range(1, 3));
      end
    end
    repeat (8) @(negedge clk);

    // Round trip through the compressor
    for (int n = 0; n < 300; n++) begin
      for (int id = 0; id <= 6; id++) begin
        send_pair(make_pair(id));
      end
    end
    repeat (8) @(negedge clk);

    if (expected.size() != 0 || sent.size() != 0) begin
      $display("ERROR: %0d accesses never came out", expected.size() + sent.size());
      errors++;
    end
    $display("checked %0d pairs, %0d of them round trips, latency %0d edges", checked, round_trips, latency);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
