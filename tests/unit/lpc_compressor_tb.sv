// Unit testbench of the compressor against a reference of the access format.
module lpc_compressor_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          compress_enable;
  logic [6:1]    encoding_enable;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [1023:0] in_pair;
  logic [30:0]   in_addr;
  logic [5:0]    in_slot;
  logic          out_room = 1'b0;
  logic          out_valid;
  logic          out_plain;
  logic [3:0]    out_encoding;
  logic [511:0]  out_data0;
  logic [511:0]  out_data1;
  logic [30:0]   out_addr;
  logic [5:0]    out_slot;

  always #5 clk = !clk;

  lpc_compressor u_dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .compress_enable(compress_enable),
    .encoding_enable(encoding_enable),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_pair        (in_pair),
    .in_addr        (in_addr),
    .in_slot        (in_slot),
    .out_room       (out_room),
    .out_valid      (out_valid),
    .out_plain      (out_plain),
    .out_encoding   (out_encoding),
    .out_data0      (out_data0),
    .out_data1      (out_data1),
    .out_addr       (out_addr),
    .out_slot       (out_slot)
  );

  // REFERENCE
  // Word size in bytes and delta bits of each encoding id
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

  function automatic logic [63:0] word_of(logic [1023:0] pair, int bytes, int index);
    logic [63:0] word = '0;
    for (int b = 0; b < 8 * bytes; b++) begin
      word[b] = pair[8 * bytes * index + b];
    end
    return word;
  endfunction

  // A delta fits when it equals the sign extension of its low D bits.
  function automatic bit fits(logic [1023:0] pair, int id);
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    if (id == 1) begin
      return pair == '0;
    end
    for (int i = 1; i < 128 / bytes; i++) begin
      logic [63:0] difference = word_of(pair, bytes, i) - word_of(pair, bytes, 0);
      for (int b = 0; b < 8 * bytes; b++) begin
        if (bits == 0 && difference[b]) begin
          return 1'b0;
        end
        if (bits > 0 && b >= bits && difference[b] != difference[bits - 1]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic int choose(logic [1023:0] pair, logic compress, logic [6:1] enable);
    if (!compress) begin
      return 0;
    end
    for (int id = 1; id <= 6; id++) begin
      if (enable[id] && fits(pair, id)) begin
        return id;
      end
    end
    return 0;
  endfunction

  function automatic logic [511:0] pack(logic [1023:0] pair, int id);
    logic [511:0] access = '0;
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    if (id == 0) begin
      return pair[511:0];
    end
    access[3:0] = 4'(id);
    if (id == 1) begin
      return access;
    end
    for (int b = 0; b < 8 * bytes; b++) begin
      access[8 + b] = pair[b];
    end
    for (int i = 0; i < 128 / bytes && bits > 0; i++) begin
      logic [63:0] difference = word_of(pair, bytes, i) - word_of(pair, bytes, 0);
      for (int b = 0; b < bits; b++) begin
        access[8 + 8 * bytes + bits * i + b] = difference[b];
      end
    end
    return access;
  endfunction

  // STIMULUS
  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // Bases near the carry and borrow edges of each compare
  function automatic logic [63:0] random_base();
    logic [63:0] base = random64();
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

  function automatic longint random_delta(int bits);
    longint low = -(longint'(1) << (bits - 1));
    longint high = (longint'(1) << (bits - 1)) - 1;
    case ($urandom_range(0, 3))
      0: return low;
      1: return high;
      default: return low + longint'($urandom_range(0, 32'((high - low))));
    endcase
  endfunction

  // A pair of words base + delta, for the word size and delta width of an encoding
  function automatic logic [1023:0] make_pair(int id);
    logic [1023:0] pair = '0;
    int bytes = word_bytes(id);
    int bits = delta_bits(id);
    logic [63:0] base = random_base();
    if (id == 1) begin
      return '0;
    end
    for (int i = 0; i < 128 / bytes; i++) begin
      logic [63:0] word = base;
      if (bits > 0 && i > 0) begin
        word = base + 64'(random_delta(bits));
      end
      for (int b = 0; b < 8 * bytes; b++) begin
        pair[8 * bytes * i + b] = word[b];
      end
    end
    return pair;
  endfunction

  function automatic logic [1023:0] random_pair();
    logic [1023:0] pair;
    for (int i = 0; i < 32; i++) begin
      pair[32 * i +: 32] = $urandom;
    end
    return pair;
  endfunction

  // Every word equal to the base but one, which lies the given delta away
  function automatic logic [1023:0] edge_pair(int id, longint delta);
    logic [1023:0] pair = '0;
    int bytes = word_bytes(id);
    logic [63:0] base = random_base();
    int count = 128 / bytes;
    int index = $urandom_range(1, count - 1);
    for (int i = 0; i < count; i++) begin
      logic [63:0] word = (i == index) ? base + 64'(delta) : base;
      for (int b = 0; b < 8 * bytes; b++) begin
        pair[8 * bytes * i + b] = word[b];
      end
    end
    return pair;
  endfunction

  // CHECKER
  typedef struct {
    logic [1023:0] pair;
    logic [30:0]   addr;
    logic [5:0]    slot;
    int            id;
    int            expect_id;   // -1 when only the reference decides
    int            cycle;
  } expected_t;

  expected_t expected [$];
  int        cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        latency = -1;
  int        id_count [7] = '{default: 0};
  logic      room_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    room_before <= out_room;
    if (!rst && $isunknown({in_ready, out_valid})) begin
      $display("ERROR cycle %0d: in_ready or out_valid unknown", cycle);
      errors++;
    end
    if (!rst && in_ready && !room_before) begin
      $display("ERROR cycle %0d: in_ready high after a cycle without out_room", cycle);
      errors++;
    end
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: out_valid without a pair", cycle);
        errors++;
      end else begin
        automatic expected_t item = expected.pop_front();
        automatic logic [511:0] access = pack(item.pair, item.id);
        checked++;
        id_count[item.id]++;
        if (latency < 0) begin
          latency = cycle - item.cycle - 1;
        end
        if (cycle - item.cycle - 1 != latency || latency > 5) begin
          $display("ERROR cycle %0d: latency %0d, first pair took %0d", cycle, cycle - item.cycle - 1, latency);
          errors++;
        end
        if (item.expect_id >= 0 && item.expect_id != item.id) begin
          $display("ERROR cycle %0d: reference chose %0d, the case expects %0d", cycle, item.id, item.expect_id);
          errors++;
        end
        if (out_plain !== (item.id == 0) || out_encoding !== 4'(item.id) || out_data0 !== access
            || (item.id == 0 && out_data1 !== item.pair[1023:512])
            || out_addr !== item.addr || out_slot !== item.slot) begin
          $display("ERROR cycle %0d: pair %h", cycle, item.pair);
          $display("  got plain %0d encoding %0d, expected encoding %0d", out_plain, out_encoding, item.id);
          $display("  got      %h", out_data0);
          $display("  expected %h", access);
          errors++;
        end
      end
    end
  end

  // DRIVER
  // Called at a falling edge. Calls in a row keep in_valid high between pairs.
  task automatic send(logic [1023:0] pair, logic compress, logic [6:1] enable, int expect_id);
    expected_t item;
    in_valid = 1'b1;
    in_pair = pair;
    in_addr = 31'($urandom);
    in_slot = 6'($urandom);
    compress_enable = compress;
    encoding_enable = enable;
    do begin
      @(posedge clk);
    end while (!in_ready);
    item.pair = pair;
    item.addr = in_addr;
    item.slot = in_slot;
    item.id = choose(pair, compress, enable);
    item.expect_id = expect_id;
    item.cycle = cycle;
    expected.push_back(item);
    @(negedge clk);
    in_valid = 1'b0;
    compress_enable = 1'bx;
    encoding_enable = 'x;
    in_pair = 'x;
  endtask

  task automatic drain();
    repeat (12) @(negedge clk);
  endtask

  // Range edges of each delta encoding, tried with that encoding alone enabled
  task automatic range_edges(int id);
    longint low = -(longint'(1) << (delta_bits(id) - 1));
    longint high = (longint'(1) << (delta_bits(id) - 1)) - 1;
    for (int n = 0; n < 20; n++) begin
      send(edge_pair(id, low), 1'b1, 6'(1) << (id - 1), id);
      send(edge_pair(id, high), 1'b1, 6'(1) << (id - 1), id);
      send(edge_pair(id, low - 1), 1'b1, 6'(1) << (id - 1), 0);
      send(edge_pair(id, high + 1), 1'b1, 6'(1) << (id - 1), 0);
      send(edge_pair(id, low - 1), 1'b1, 6'b111111, -1);
      send(edge_pair(id, high + 1), 1'b1, 6'b111111, -1);
    end
  endtask

  // TESTS
  int start;

  initial begin
    compress_enable = 1'b1;
    encoding_enable = 6'b111111;
    repeat (4) @(posedge clk);
    if (in_ready || out_valid) begin
      $display("ERROR: in_ready or out_valid high in reset");
      errors++;
    end
    @(negedge clk);
    rst = 1'b0;
    out_room = 1'b1;

    // Each encoding with every encoding enabled, and with it alone enabled
    for (int n = 0; n < 200; n++) begin
      for (int id = 1; id <= 6; id++) begin
        send(make_pair(id), 1'b1, 6'b111111, -1);
        send(make_pair(id), 1'b1, 6'(1) << (id - 1), id);
      end
      send(random_pair(), 1'b1, 6'b111111, 0);
    end
    drain();

    // Range edges
    range_edges(3);
    range_edges(4);
    range_edges(5);
    range_edges(6);
    drain();

    // One bit set, in every 8-byte word or in the pair alone
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      send({16{64'd1 << bit_index}}, 1'b1, 6'b111111, 2);
    end
    for (int n = 0; n < 100; n++) begin
      send(1024'd1 << $urandom_range(0, 1023), 1'b1, 6'b111111, -1);
    end
    drain();

    // Enable mask and compress_enable
    for (int n = 0; n < 300; n++) begin
      send(make_pair($urandom_range(1, 6)), 1'($urandom_range(0, 3) != 0), 6'($urandom), -1);
    end
    send(make_pair(1), 1'b0, 6'b111111, 0);
    send(make_pair(1), 1'b1, 6'b000000, 0);
    send(make_pair(1), 1'b1, 6'b111110, 2);
    send(make_pair(1), 1'b1, 6'b111100, 3);
    drain();

    // Back-to-back pairs with out_room high
    start = cycle;
    for (int n = 0; n < 100; n++) begin
      send(make_pair($urandom_range(1, 6)), 1'b1, 6'b111111, -1);
    end
    drain();
    if (checked > 0 && cycle - start - 12 > 400) begin
      $display("ERROR: 100 pairs took %0d cycles", cycle - start - 12);
      errors++;
    end
    $display("100 back-to-back pairs took %0d cycles", cycle - start - 12);

    // out_room toggling
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          send($urandom_range(0, 3) == 0 ? random_pair() : make_pair($urandom_range(1, 6)), 1'b1, 6'b111111, -1);
        end
      end
      begin
        repeat (3000) begin
          @(negedge clk);
          out_room = $urandom_range(0, 2) != 0;
        end
        out_room = 1'b1;
      end
    join
    drain();

    if (expected.size() != 0) begin
      $display("ERROR: %0d pairs never came out", expected.size());
      errors++;
    end
    $display("checked %0d pairs, latency %0d edges, by encoding 0..6: %0d %0d %0d %0d %0d %0d %0d", checked, latency,
             id_count[0], id_count[1], id_count[2], id_count[3], id_count[4], id_count[5], id_count[6]);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
