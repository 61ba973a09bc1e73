// Unit testbench of the write staging buffer, with models of its neighbours and a reference of forwards.
module lpc_staging_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic          req_write = 1'b0;
  logic [30:0]   req_addr = '0;
  logic [7:0]    req_tag = '0;
  logic          flit_valid = 1'b0;
  logic          flit_ready;
  logic [255:0]  flit_data = '0;
  logic          miss_valid;
  logic          miss_ready = 1'b0;
  logic [30:0]   miss_addr;
  logic [7:0]    miss_tag;
  logic [30:0]   release_addr;
  logic          release_conflict;
  logic          stage_valid;
  logic          stage_ready = 1'b0;
  logic [1023:0] stage_pair;
  logic [30:0]   stage_addr;
  logic [5:0]    stage_slot;
  logic          done_valid = 1'b0;
  logic [5:0]    done_slot = '0;
  logic          forward_valid;
  logic          forward_ready = 1'b0;
  logic [1023:0] forward_pair;
  logic [7:0]    forward_tag;
  logic          event_forward;

  always #5 clk = !clk;

  lpc_staging u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_addr       (miss_addr),
    .miss_tag        (miss_tag),
    .release_addr    (release_addr),
    .release_conflict(release_conflict),
    .stage_valid     (stage_valid),
    .stage_ready     (stage_ready),
    .stage_pair      (stage_pair),
    .stage_addr      (stage_addr),
    .stage_slot      (stage_slot),
    .done_valid      (done_valid),
    .done_slot       (done_slot),
    .forward_valid   (forward_valid),
    .forward_ready   (forward_ready),
    .forward_pair    (forward_pair),
    .forward_tag     (forward_tag),
    .event_forward   (event_forward)
  );

  // KNOBS
  int request_percent = 100;
  int flit_percent = 100;
  int stage_percent = 100;
  int forward_percent = 100;
  int miss_percent = 100;
  int done_percent = 100;
  int done_delay = 6;
  int fetch_time = 20;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DATA
  function automatic logic [255:0] flit_value(int write_id, int flit);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = {write_id[15:0], 4'(flit), 4'(word), 8'h5a};
    end
    return value;
  endfunction

  function automatic logic [1023:0] pair_value(int write_id);
    return {flit_value(write_id, 3), flit_value(write_id, 2), flit_value(write_id, 1), flit_value(write_id, 0)};
  endfunction

  // REFERENCE STATE
  typedef struct {
    logic        write;
    logic [30:0] addr;
    logic [7:0]  tag;
  } request_t;

  request_t    request_queue [$];
  int          flit_queue [$];
  int          next_write = 0;
  int          accepted_writes = 0;
  logic [30:0] write_addr [int];
  logic        write_live [int];
  int          youngest [logic [30:0]];
  int          stage_expected [$];
  int          forward_expected_id [$];
  logic [7:0]  forward_expected_tag [$];
  int          forward_pending [int];
  logic [30:0] miss_expected_addr [$];
  logic [7:0]  miss_expected_tag [$];
  int          slot_owner [64];
  int          done_due [$];
  logic [5:0]  done_queue [$];
  int          forwards_seen = 0;
  int          forward_events = 0;
  int          misses_seen = 0;
  int          stages_seen = 0;
  int          last_flit_cycle = 0;
  int          latency = -1;
  int          last_stage_cycle = 0;
  logic        forward_shown = 1'b0;

  // Open fetches of the read sequencer, from miss acceptance until the fetch closes
  logic        fetch_open [64];
  logic        fetch_handed [64];
  logic [30:0] fetch_addr [64];
  int          fetch_close [64];

  initial begin
    for (int index = 0; index < 64; index++) begin
      fetch_open[index] = 1'b0;
      fetch_handed[index] = 1'b0;
      slot_owner[index] = -1;
    end
  end

  always_comb begin
    release_conflict = 1'b0;
    for (int index = 0; index < 64; index++) begin
      if (fetch_open[index] && fetch_handed[index] && fetch_addr[index] == release_addr) begin
        release_conflict = 1'b1;
      end
    end
  end

  task automatic queue_write(logic [30:0] addr);
    request_queue.push_back('{1'b1, addr, 8'd0});
    for (int flit = 0; flit < 4; flit++) begin
      flit_queue.push_back(4 * next_write + flit);
    end
    next_write++;
  endtask

  task automatic queue_read(logic [30:0] addr, logic [7:0] tag);
    request_queue.push_back('{1'b0, addr, tag});
  endtask

  // MODELS
  always @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      // requests, with the reference taken at acceptance
      if (req_valid && req_ready) begin
        void'(request_queue.pop_front());
        if (req_write) begin
          write_addr[accepted_writes] = req_addr;
          write_live[accepted_writes] = 1'b1;
          youngest[req_addr] = accepted_writes;
          stage_expected.push_back(accepted_writes);
          accepted_writes++;
        end else if (youngest.exists(req_addr)) begin
          forward_expected_id.push_back(youngest[req_addr]);
          forward_expected_tag.push_back(req_tag);
          if (forward_pending.exists(youngest[req_addr])) begin
            forward_pending[youngest[req_addr]]++;
          end else begin
            forward_pending[youngest[req_addr]] = 1;
          end
        end else begin
          int free_index;
          miss_expected_addr.push_back(req_addr);
          miss_expected_tag.push_back(req_tag);
          free_index = -1;
          for (int index = 63; index >= 0; index--) begin
            if (!fetch_open[index]) begin
              free_index = index;
            end
          end
          if (free_index < 0) begin
            $fatal(1, "reference has no fetch entry left");
          end
          fetch_open[free_index] = 1'b1;
          fetch_handed[free_index] = 1'b0;
          fetch_addr[free_index] = req_addr;
          fetch_close[free_index] = 0;
        end
      end
      if (!req_valid || req_ready) begin
        if (request_queue.size() != 0 && $urandom_range(99) < request_percent) begin
          req_valid <= 1'b1;
          req_write <= request_queue[0].write;
          req_addr <= request_queue[0].addr;
          req_tag <= request_queue[0].tag;
        end else begin
          req_valid <= 1'b0;
        end
      end

      // flits
      if (flit_valid && flit_ready) begin
        if (flit_queue[0] % 4 == 3) begin
          last_flit_cycle = cycle;
        end
        void'(flit_queue.pop_front());
      end
      if (!flit_valid || flit_ready) begin
        if (flit_queue.size() != 0 && $urandom_range(99) < flit_percent) begin
          flit_valid <= 1'b1;
          flit_data <= flit_value(flit_queue[0] / 4, flit_queue[0] % 4);
        end else begin
          flit_valid <= 1'b0;
        end
      end
    end

    // done pulses of the write buffer, in release order; taken before the acceptance above
    if (done_valid) begin
      int id;
      id = slot_owner[done_slot];
      write_live[id] = 1'b0;
      if (youngest.exists(write_addr[id]) && youngest[write_addr[id]] == id) begin
        youngest.delete(write_addr[id]);
      end
    end
    if (done_queue.size() != 0 && done_due[0] <= cycle && $urandom_range(99) < done_percent) begin
      done_valid <= 1'b1;
      done_slot <= done_queue.pop_front();
      void'(done_due.pop_front());
    end else begin
      done_valid <= 1'b0;
    end

    // compressor
    if (stage_valid) begin
      int id;
      if (!stage_ready) begin
        $error("stage_valid without stage_ready");
        errors++;
      end
      if (stage_expected.size() == 0) begin
        $error("release with no write waiting");
        errors++;
      end else begin
        id = stage_expected.pop_front();
        if (stage_addr != write_addr[id] || stage_pair != pair_value(id)) begin
          $error("release of write %0d has address %h, expected %h, or wrong data", id, stage_addr, write_addr[id]);
          errors++;
        end
        if (slot_owner[stage_slot] >= 0 && slot_owner[stage_slot] != id) begin
          if (write_live[slot_owner[stage_slot]]) begin
            $error("slot %0d reused while write %0d is live", stage_slot, slot_owner[stage_slot]);
            errors++;
          end
          if (forward_pending.exists(slot_owner[stage_slot]) && forward_pending[slot_owner[stage_slot]] != 0) begin
            $error("slot %0d reused while write %0d has forwards pending", stage_slot, slot_owner[stage_slot]);
            errors++;
          end
        end
        for (int index = 0; index < 64; index++) begin
          if (fetch_open[index] && fetch_addr[index] == stage_addr) begin
            $error("write %0d released while a fetch of its pair is open", id);
            errors++;
          end
        end
        slot_owner[stage_slot] = id;
        done_queue.push_back(stage_slot);
        done_due.push_back(cycle + done_delay);
        latency = cycle - last_flit_cycle;
        if (stages_seen != 0 && cycle - last_stage_cycle < 4) begin
          $error("releases %0d cycles apart, the write buffer needs 4", cycle - last_stage_cycle);
          errors++;
        end
        last_stage_cycle = cycle;
        stages_seen++;
      end
    end
    stage_ready <= !rst && $urandom_range(99) < stage_percent;

    // read sequencer
    if (miss_valid && miss_ready) begin
      if (miss_expected_addr.size() == 0) begin
        $error("unexpected miss of %h", miss_addr);
        errors++;
      end else begin
        logic [30:0] addr;
        logic [7:0]  tag;
        addr = miss_expected_addr.pop_front();
        tag = miss_expected_tag.pop_front();
        if (miss_addr != addr || miss_tag != tag) begin
          $error("miss %h tag %h, expected %h tag %h", miss_addr, miss_tag, addr, tag);
          errors++;
        end
        for (int index = 0; index < 64; index++) begin
          if (fetch_open[index] && !fetch_handed[index] && fetch_addr[index] == miss_addr && fetch_close[index] == 0) begin
            fetch_handed[index] = 1'b1;
            fetch_close[index] = cycle + 1 + $urandom_range(fetch_time);
            break;
          end
        end
        misses_seen++;
      end
    end
    for (int index = 0; index < 64; index++) begin
      if (fetch_open[index] && fetch_handed[index] && fetch_close[index] <= cycle) begin
        fetch_open[index] = 1'b0;
        fetch_handed[index] = 1'b0;
      end
    end
    miss_ready <= $urandom_range(99) < miss_percent;

    // return queue; the slot is no longer needed once the forward shows its data
    if (forward_valid && !forward_shown) begin
      if (forward_expected_id.size() != 0) begin
        forward_pending[forward_expected_id[0]]--;
      end
    end
    forward_shown <= forward_valid && !forward_ready;
    if (forward_valid && forward_ready) begin
      if (forward_expected_id.size() == 0) begin
        $error("unexpected forward with tag %h", forward_tag);
        errors++;
      end else begin
        int         id;
        logic [7:0] tag;
        id = forward_expected_id.pop_front();
        tag = forward_expected_tag.pop_front();
        if (forward_tag != tag || forward_pair != pair_value(id)) begin
          $error("forward with tag %h, expected tag %h and the data of write %0d", forward_tag, tag, id);
          errors++;
        end
        forwards_seen++;
      end
    end
    forward_ready <= $urandom_range(99) < forward_percent;
    if (event_forward) begin
      forward_events++;
    end
  end

  // PROTOCOL CHECKS
  // A slot that a directory hit counts a forward from is not free after that edge, even when the
  // scheduler's acceptance of its last access arrives at the same edge.
  logic          forward_held = 1'b0;
  logic [1023:0] forward_last;
  logic          miss_held = 1'b0;
  logic [38:0]   miss_last;
  logic          hit_counted = 1'b0;
  logic [5:0]    hit_counted_slot;
  int            hits_at_done = 0;

  always @(posedge clk) begin
    if (!rst && hit_counted && u_dut.free[hit_counted_slot]) begin
      $error("slot %0d free after the edge at which a hit counted a forward from it", hit_counted_slot);
      errors++;
    end
    hit_counted <= !rst && u_dut.forward_accept;
    hit_counted_slot <= u_dut.hit_slot;
    if (!rst && u_dut.forward_accept && done_valid && done_slot == u_dut.hit_slot) begin
      hits_at_done++;
    end
    if (!rst) begin
      if (forward_held && (!forward_valid || forward_pair != forward_last)) begin
        $error("forward dropped or changed before its transfer");
        errors++;
      end
      if (miss_held && (!miss_valid || {miss_addr, miss_tag} != miss_last)) begin
        $error("miss dropped or changed before its transfer");
        errors++;
      end
    end
    forward_held <= !rst && forward_valid && !forward_ready;
    forward_last <= forward_pair;
    miss_held <= !rst && miss_valid && !miss_ready;
    miss_last <= {miss_addr, miss_tag};
  end

  // SEQUENCE
  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((request_queue.size() != 0 || flit_queue.size() != 0 || stage_expected.size() != 0
            || forward_expected_id.size() != 0 || miss_expected_addr.size() != 0) && limit < 20000) begin
      run(1);
      limit++;
    end
    if (limit == 20000) begin
      $error("traffic did not drain: %0d requests, %0d releases, %0d forwards, %0d misses left",
             request_queue.size(), stage_expected.size(), forward_expected_id.size(), miss_expected_addr.size());
      errors++;
    end
  endtask

  int held_id;
  int held_slot;
  int stage_expected_before;

  // A read of a pair reaches the directory a chosen number of cycles after the pair's release, so
  // that it meets the scheduler's acceptance of the slot's access, with the return queue stalled
  // while every slot is used again.
  task automatic read_at_free(int delay, logic [30:0] addr);
    int released;
    forward_percent = 0;
    released = stages_seen;
    queue_write(addr);
    while (stages_seen == released) begin
      run(1);
    end
    run(delay);
    queue_read(addr, 8'(delay));
    run(30);
    for (int index = 0; index < 70; index++) begin
      queue_write(31'h3000 + 31'(index));
    end
    run(600);
    forward_percent = 100;
    drain();
  endtask

  initial begin
    run(5);
    rst = 1'b0;
    run(3);

    // write latency: request and first flit together, the pair goes out one edge after flit 3
    queue_write(31'h100);
    drain();
    run(4);
    if (latency != 1) begin
      $error("release %0d cycles after the last flit, expected 1", latency);
      errors++;
    end

    // streamed writes: one pair every four cycles with flits in every cycle
    stage_expected_before = stages_seen;
    for (int index = 0; index < 100; index++) begin
      queue_write(31'h2000 + 31'(index));
    end
    run(404);
    if (stages_seen - stage_expected_before < 98) begin
      $error("%0d pairs released in 404 cycles of streamed flits, expected 100", stages_seen - stage_expected_before);
      errors++;
    end
    drain();
    run(20);

    // hit and miss
    queue_write(31'h150);
    queue_read(31'h150, 8'h11);
    queue_read(31'h200, 8'h12);
    drain();
    run(20);
    if (forwards_seen != 1 || misses_seen != 1) begin
      $error("%0d forwards and %0d misses, expected one of each", forwards_seen, misses_seen);
      errors++;
    end

    // two reads on one slot, with the return queue full while the slot is accepted and every
    // other slot is reused
    forward_percent = 0;
    held_id = next_write;
    queue_write(31'h300);
    queue_read(31'h300, 8'h21);
    queue_read(31'h300, 8'h22);
    run(60);
    held_slot = -1;
    for (int slot = 0; slot < 64; slot++) begin
      if (slot_owner[slot] == held_id) begin
        held_slot = slot;
      end
    end
    if (held_slot < 0 || write_live[held_id]) begin
      $error("write %0d was not released and accepted", held_id);
      errors++;
    end
    for (int index = 0; index < 80; index++) begin
      queue_write(31'h1000 + 31'(index));
    end
    run(800);
    if (forwards_seen != 1) begin
      $error("%0d forwards returned before the return queue opened, expected 1", forwards_seen);
      errors++;
    end
    forward_percent = 100;
    drain();

    // two writes and a read of one pair, back to back, with the write buffer stalled
    done_percent = 0;
    queue_write(31'h400);
    queue_write(31'h400);
    queue_read(31'h400, 8'h31);
    drain();
    done_percent = 100;
    run(50);

    // a read that missed keeps a later write of its pair in staging until its fetch closes
    fetch_time = 100;
    queue_read(31'h500, 8'h41);
    queue_write(31'h500);
    queue_read(31'h500, 8'h42);
    drain();
    fetch_time = 20;
    run(150);
    stage_expected_before = stages_seen;

    // a read that missed and waits in the miss register also holds back a later write of its pair
    miss_percent = 0;
    queue_read(31'h580, 8'h43);
    queue_write(31'h580);
    run(60);
    if (stages_seen != stage_expected_before) begin
      $error("write released while the read of its pair waited for the read sequencer");
      errors++;
    end
    miss_percent = 100;
    drain();
    run(150);

    // a forward goes on while the compressor is stalled with a release collected
    done_percent = 0;
    queue_write(31'h700);
    drain();
    run(20);
    stage_percent = 0;
    queue_write(31'h701);
    run(20);
    queue_read(31'h700, 8'h51);
    run(60);
    if (forward_expected_id.size() != 0) begin
      $error("forward held up by a stalled compressor");
      errors++;
    end
    stage_percent = 100;
    done_percent = 100;
    drain();
    run(50);

    // a hit in each cycle around the acceptance of the slot's access
    for (int delay = 0; delay < 12; delay++) begin
      read_at_free(delay, 31'h800 + 31'(delay));
    end
    $display("%0d hits in the cycle of their slot's done pulse", hits_at_done);
    if (hits_at_done == 0) begin
      $error("no hit met the done pulse of its slot");
      errors++;
    end

    // random traffic over a few pairs
    request_percent = 70;
    flit_percent = 80;
    stage_percent = 60;
    forward_percent = 50;
    miss_percent = 60;
    done_percent = 50;
    fetch_time = 40;
    for (int index = 0; index < 3000; index++) begin
      logic [30:0] addr;
      addr = 31'h600 + 31'($urandom_range(5));
      if ($urandom_range(1) == 0) begin
        queue_write(addr);
      end else begin
        queue_read(addr, 8'($urandom_range(255)));
      end
    end
    drain();
    run(200);

    if (forward_events != forwards_seen) begin
      $error("%0d forward events for %0d forwards", forward_events, forwards_seen);
      errors++;
    end
    $display("%0d releases, %0d forwards, %0d misses", stages_seen, forwards_seen, misses_seen);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
