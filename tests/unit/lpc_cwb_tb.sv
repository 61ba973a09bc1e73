// Unit testbench of the compressed write buffer and its scheduler port, with both resets.
module lpc_cwb_tb;

  // CLOCKS
  // Both clocks are driven from one process with blocking assignments, so that registers of both
  // domains sample at an edge the values from before it, as the hardware does. dfi_edge is a
  // register like the one of the dividers, and clk_dfi rises at the edge that it announces. A
  // clk_dfi cycle can be stretched to three clk_mc periods, as a divider realignment does.
  logic clk = 1'b0;
  logic clk_dfi = 1'b0;
  logic dfi_edge = 1'b1;
  logic edge_before = 1'b0;
  int   stretch_percent = 0;
  int   cycle = 0;

  initial begin
    forever begin
      #5;
      clk = 1'b1;
      clk_dfi = dfi_edge;
      #5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_before <= dfi_edge;
    if (dfi_edge) begin
      dfi_edge <= 1'b0;
    end else begin
      dfi_edge <= !(edge_before && $urandom_range(99) < stretch_percent);
    end
    cycle <= cycle + 1;
  end

  // RESETS
  logic       rst_mc_n = 1'b0;
  logic       rst_dfi_n = 1'b0;
  logic [2:0] mc_stage;
  logic [2:0] dfi_stage;
  logic       mc_sync_n;
  logic       dfi_sync_n;
  logic       rst;
  logic       dfi_rst;
  logic       dfi_hold;

  lpc_sync u_sync_mc (
    .clk    (clk),
    .d      (rst_mc_n),
    .stage_q(mc_stage),
    .q      (mc_sync_n)
  );

  lpc_sync u_sync_dfi (
    .clk    (clk_dfi),
    .d      (rst_dfi_n),
    .stage_q(dfi_stage),
    .q      (dfi_sync_n)
  );

  assign rst = !mc_sync_n;
  assign dfi_rst = !dfi_sync_n;
  assign dfi_hold = !(&dfi_stage[2:1]);

  // DUT
  logic         pack_valid = 1'b0;
  logic         pack_plain = 1'b0;
  logic [3:0]   pack_encoding = '0;
  logic [511:0] pack_data0 = '0;
  logic [511:0] pack_data1 = '0;
  logic [30:0]  pack_addr = '0;
  logic [5:0]   pack_slot = '0;
  logic         room;
  logic         done_valid;
  logic [5:0]   done_slot;
  logic         sch_wr_valid;
  logic         sch_wr_ready = 1'b0;
  logic [31:0]  sch_wr_addr;
  logic [511:0] sch_wr_data;
  logic [7:0]   sch_wr_flag;

  lpc_cwb u_dut (
    .clk          (clk),
    .rst          (rst),
    .clk_dfi      (clk_dfi),
    .dfi_rst      (dfi_rst),
    .dfi_hold     (dfi_hold),
    .dfi_edge     (dfi_edge),
    .test_enable  (1'b0),
    .pack_valid   (pack_valid),
    .pack_plain   (pack_plain),
    .pack_encoding(pack_encoding),
    .pack_data0   (pack_data0),
    .pack_data1   (pack_data1),
    .pack_addr    (pack_addr),
    .pack_slot    (pack_slot),
    .room         (room),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .sch_wr_valid (sch_wr_valid),
    .sch_wr_ready (sch_wr_ready),
    .sch_wr_addr  (sch_wr_addr),
    .sch_wr_data  (sch_wr_data),
    .sch_wr_flag  (sch_wr_flag)
  );

  // KNOBS
  int pair_percent = 100;
  int plain_percent = 50;
  int gap_most = 0;
  int ready_percent = 100;
  int ready_pattern = 0;             // 0 random, 1 alternating, 2 every third cycle, 3 counted
  int ready_count = 0;               // acceptances left in pattern 3
  logic [2:0] ready_lag = '0;        // readies at the second to fourth clk_dfi edge after rst_dfi_n falls
  int pairs_to_send = 0;
  int errors = 0;

  // REFERENCE
  typedef struct {
    logic [31:0]  addr;
    logic [511:0] data;
    logic [7:0]   flag;
    logic         last;
    logic [5:0]   slot;
    int           epoch;             // clk_mc resets before the access was made
  } access_t;

  access_t expected [$];
  access_t orphans [$];
  logic [5:0] done_expected [$];
  int pairs_sent = 0;
  int accepted_count = 0;
  int orphan_count = 0;
  int dones_seen = 0;
  int pack_cycle = -100;
  int latency = -1;
  int measure = 0;
  int pairs_before = 0;
  int epoch = 0;

  function automatic logic [511:0] half_value(int pair, int half);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = {pair[19:0], 4'(half), 8'(word)};
    end
    return value;
  endfunction

  // COMPRESSOR MODEL
  // Pairs come at least four cycles apart, and only while room was high three cycles before, as
  // the compressor samples room at its input.
  logic [2:0] room_delay = '0;
  int         gap = 0;
  logic       rst_before = 1'b0;

  always @(posedge clk) begin
    room_delay <= {room_delay[1:0], room};
    if (rst && !rst_before) begin
      epoch++;
    end
    rst_before = rst;
    if (pack_valid) begin
      pack_cycle = cycle;
    end
    if (rst) begin
      pack_valid <= 1'b0;
      gap = 0;
    end else if (gap >= 3 && room_delay[2] && (pairs_to_send > 0 || $urandom_range(99) < pair_percent)) begin
      logic plain;
      int   encoding;
      if (pairs_to_send > 0) begin
        pairs_to_send--;
      end
      plain = $urandom_range(99) < plain_percent;
      encoding = plain ? 0 : $urandom_range(1, 6);
      pack_valid <= 1'b1;
      pack_plain <= plain;
      pack_encoding <= 4'(encoding);
      pack_data0 <= half_value(pairs_sent, 0);
      pack_data1 <= half_value(pairs_sent, 1);
      pack_addr <= 31'(pairs_sent * 7 + 3);
      pack_slot <= 6'(pairs_sent);
      expected.push_back('{{31'(pairs_sent * 7 + 3), 1'b0}, half_value(pairs_sent, 0), 8'(encoding), !plain,
                           6'(pairs_sent), epoch});
      if (plain) begin
        expected.push_back('{{31'(pairs_sent * 7 + 3), 1'b1}, half_value(pairs_sent, 1), 8'd0, 1'b1,
                             6'(pairs_sent), epoch});
      end
      pairs_sent++;
      gap = -$urandom_range(gap_most);
    end else begin
      pack_valid <= 1'b0;
      gap++;
    end
  end

  // SCHEDULER MODEL
  // An acceptance is reported to clk_mc in the next clk_mc cycle when the access belongs to the
  // current clk_mc state and clk_mc is not cleared at the acceptance edge or in that cycle.
  logic         held = 1'b0;
  logic [551:0] held_value;
  int           pattern_step = 0;
  int           lag_index = 0;
  logic         hold_seen = 1'b0;
  logic         report_expected = 1'b0;
  time          report_time = 0;
  time          accept_time = 0;
  int           reported_count = 0;
  int           accepted_in_clear = 0;
  int           accepted_in_hold = 0;

  always @(posedge clk_dfi) begin
    if (hold_seen && sch_wr_valid) begin
      $error("sch_wr_valid high after an edge that saw dfi_hold");
      errors++;
    end
    hold_seen = dfi_hold;
    if (sch_wr_valid && sch_wr_ready) begin
      access_t got;
      access_t want;
      got.addr = sch_wr_addr;
      got.data = sch_wr_data;
      got.flag = sch_wr_flag;
      want.epoch = -1;
      if (orphans.size() != 0 && got.addr == orphans[0].addr && got.data == orphans[0].data) begin
        want = orphans.pop_front();
        orphan_count++;
      end else if (expected.size() == 0) begin
        $error("access %h accepted, none expected", got.addr);
        errors++;
      end else begin
        want = expected.pop_front();
        orphans.delete();
        if (got.addr != want.addr || got.data != want.data || got.flag != want.flag) begin
          $error("access %h flag %h accepted, expected %h flag %h", got.addr, got.flag, want.addr, want.flag);
          errors++;
        end
        if (want.last) begin
          done_expected.push_back(want.slot);
        end
      end
      report_expected = want.epoch == epoch && !rst;
      report_time = $time + 10;
      accept_time = $time;
      accepted_count++;
      accepted_in_clear += int'(rst);
      accepted_in_hold += int'(dfi_hold);
    end
    if (held && (!sch_wr_valid || {sch_wr_addr, sch_wr_data, sch_wr_flag} != held_value)) begin
      $error("write access dropped or changed before its transfer");
      errors++;
    end
    held <= sch_wr_valid && !sch_wr_ready && !dfi_hold;
    held_value <= {sch_wr_addr, sch_wr_data, sch_wr_flag};
    pattern_step++;
    if (rst_dfi_n) begin
      lag_index = 0;
    end else begin
      lag_index++;
    end
    if (sch_wr_valid && sch_wr_ready && ready_count > 0) begin
      ready_count--;
    end
    if (!rst_dfi_n) begin
      sch_wr_ready <= lag_index <= 3 && ready_lag[lag_index - 1];
    end else if (ready_pattern == 3) begin
      sch_wr_ready <= ready_count > 0;
    end else if (ready_pattern == 1) begin
      sch_wr_ready <= pattern_step % 2 == 0;
    end else if (ready_pattern == 2) begin
      sch_wr_ready <= pattern_step % 3 == 0;
    end else begin
      sch_wr_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // DONE, REPORT AND LATENCY CHECKS
  logic valid_seen = 1'b0;

  always @(posedge clk) begin
    if (cycle > 8 && u_dut.accept_event !== ($time == report_time && report_expected && !rst)) begin
      $error("acceptance at %0t reported %b, expected %b", accept_time, u_dut.accept_event,
             $time == report_time && report_expected && !rst);
      errors++;
    end
    reported_count += int'(u_dut.accept_event === 1'b1);
    if (done_valid && rst_mc_n && !rst) begin
      if (done_expected.size() == 0) begin
        $error("done for slot %0d, none expected", done_slot);
        errors++;
      end else if (done_slot != done_expected.pop_front()) begin
        $error("done for slot %0d out of order", done_slot);
        errors++;
      end
      dones_seen++;
    end
    if (measure != 0 && sch_wr_valid && !valid_seen) begin
      latency = cycle - 1 - pack_cycle;
      measure = 0;
    end
    valid_seen <= sch_wr_valid;
  end

  // SEQUENCE
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int limit;
    pair_percent = 0;
    limit = 0;
    while ((expected.size() != 0 || done_expected.size() != 0) && limit < 20000) begin
      run(1);
      limit++;
    end
    if (limit == 20000) begin
      $error("traffic did not drain: %0d accesses left", expected.size());
      errors++;
    end
    run(10);
    if (u_dut.accept_pointer != u_dut.write_pointer || u_dut.send_pointer != u_dut.write_pointer) begin
      $error("pointers apart when empty: write %0d, send %0d, accept %0d", u_dut.write_pointer,
             u_dut.send_pointer, u_dut.accept_pointer);
      errors++;
    end
  endtask

  // Counted acceptances of one or two plain pairs, then rst_dfi_n in one of the four clk_mc cycles
  // after the last of them. A lagging scheduler can stay ready up to the clearing edge.
  task automatic accept_then_dfi_reset(int pairs, int offset, logic [2:0] lag);
    ready_pattern = 3;
    ready_count = 0;
    ready_lag = lag;
    plain_percent = 100;
    pairs_to_send = pairs;
    run(60);
    ready_count = pairs == 1 ? 1 : 4;
    while (ready_count != 0) begin
      @(negedge clk);
    end
    repeat (offset) @(negedge clk);
    rst_dfi_n = 1'b0;
    repeat (8) @(posedge clk_dfi);
    @(negedge clk);
    rst_dfi_n = 1'b1;
    ready_pattern = 0;
    ready_percent = 100;
    ready_lag = '0;
    drain();
  endtask

  // A plain pair held in the port and its skid through rst_mc_n, and one acceptance at a chosen
  // clk_mc cycle after the reset is asserted.
  task automatic accept_in_mc_reset(int offset);
    ready_pattern = 3;
    ready_count = 0;
    plain_percent = 100;
    pairs_to_send = 1;
    run(60);
    @(negedge clk);
    rst_mc_n = 1'b0;
    fork
      begin
        repeat (10) @(negedge clk);
        rst_mc_n = 1'b1;
      end
      begin
        repeat (offset) @(negedge clk);
        ready_count = 1;
      end
      begin
        @(posedge clk iff rst);
        orphans = expected;
        expected.delete();
        done_expected.delete();
      end
    join
    run(20);
    ready_pattern = 0;
    ready_percent = 100;
    drain();
  endtask

  task automatic one_pair_latency(int phase);
    pair_percent = 0;
    run(40 + phase);
    measure = 1;
    pair_percent = 100;
    @(posedge clk iff pack_valid);
    pair_percent = 0;
    run(12);
    if (latency < 1 || latency > 2) begin
      $error("first access loaded %0d edges after the pair was taken, the limit is 2", latency);
      errors++;
    end
    drain();
  endtask

  initial begin
    pair_percent = 0;
    run(12);
    rst_mc_n = 1'b1;
    rst_dfi_n = 1'b1;
    run(10);

    // latency from an empty buffer, in both phases of clk_dfi
    one_pair_latency(0);
    one_pair_latency(1);

    // full rate with the scheduler always ready, one pair every four cycles
    pair_percent = 100;
    plain_percent = 100;
    pairs_before = pairs_sent;
    run(600);
    if (pairs_sent - pairs_before < 148) begin
      $error("%0d plain pairs in 600 cycles, expected 150", pairs_sent - pairs_before);
      errors++;
    end
    plain_percent = 50;
    drain();

    // ready patterns
    ready_pattern = 1;
    pair_percent = 100;
    run(600);
    ready_pattern = 2;
    run(600);
    ready_pattern = 0;
    ready_percent = 30;
    gap_most = 6;
    run(1500);
    ready_percent = 0;
    run(300);
    if (room) begin
      $error("room high with the scheduler stalled");
      errors++;
    end
    ready_percent = 70;
    drain();

    // full rate with stretched clk_dfi cycles, as after divider realignments
    stretch_percent = 30;
    pair_percent = 100;
    plain_percent = 100;
    run(2000);
    plain_percent = 50;
    run(1000);
    stretch_percent = 0;
    drain();

    // clk_dfi reset in mid traffic loses nothing, also with a scheduler whose readies stay high
    // into our clear
    for (int round = 0; round < 40; round++) begin
      pair_percent = 100;
      ready_percent = 60;
      ready_lag = round % 2 == 0 ? 3'd0 : 3'($urandom_range(7));
      run(100 + 7 * round);
      @(negedge clk);
      rst_dfi_n = 1'b0;
      run(20);
      if (sch_wr_valid) begin
        $error("sch_wr_valid high in clk_dfi reset");
        errors++;
      end
      @(negedge clk);
      rst_dfi_n = 1'b1;
      run(80);
    end
    ready_lag = '0;
    drain();

    // acceptances just before rst_dfi_n reach clk_mc, and only the others are sent again
    for (int lag = 0; lag < 3; lag++) begin
      for (int pairs = 1; pairs <= 2; pairs++) begin
        for (int offset = 0; offset < 4; offset++) begin
          accept_then_dfi_reset(pairs, offset, lag == 0 ? 3'b000 : lag == 1 ? 3'b111 : 3'b100);
        end
      end
    end
    $display("%0d acceptances at an edge that saw dfi_hold", accepted_in_hold);
    if (accepted_in_hold == 0) begin
      $error("no acceptance at the edge that drops the valids");
      errors++;
    end

    // clk_mc reset in mid traffic: the port finishes what it holds, and reports no done for it
    for (int round = 0; round < 4; round++) begin
      pair_percent = 100;
      ready_percent = 40;
      run(200 + 3 * round);
      pair_percent = 0;
      rst_mc_n = 1'b0;
      run(2);
      orphans = expected;
      expected.delete();
      done_expected.delete();
      run(12);
      if (room || done_valid) begin
        $error("room or done_valid high in clk_mc reset");
        errors++;
      end
      rst_mc_n = 1'b1;
      pair_percent = 100;
      run(300);
    end
    drain();

    // one acceptance in each clk_mc cycle around a clk_mc reset
    for (int offset = 0; offset < 16; offset++) begin
      accept_in_mc_reset(offset);
    end
    $display("%0d acceptances at a clk_mc clearing edge", accepted_in_clear);
    if (accepted_in_clear < 4) begin
      $error("too few acceptances at clk_mc clearing edges");
      errors++;
    end
    if (orphan_count > 16 + 2 * 16) begin
      $error("%0d accesses finished after clk_mc resets, at most four a reset and two a sweep step", orphan_count);
      errors++;
    end

    $display("%0d pairs, %0d accesses accepted, %0d after clk_mc resets, %0d reported, %0d done pulses",
             pairs_sent, accepted_count, orphan_count, reported_count, dones_seen);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
