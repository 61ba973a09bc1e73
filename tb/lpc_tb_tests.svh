  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_quiet(int timeout = 20000);
    int calm = 0;
    longint start = cycle;
    while (calm < 24) begin
      @(tick_done);
      calm = quiet_now() ? calm + 1 : 0;
      if (cycle - start > timeout) begin
        fail($sformatf("not quiet after %0d cycles: %0d requests and %0d flits queued, %0d reads and %0d writes outstanding, %0d commands at the scheduler, %0d forgotten",
                       timeout, request_queue.size(), flit_queue.size(), outstanding_reads, pending_write_count,
                       scheduler_outstanding, forgotten_commands));
        return;
      end
    end
  endtask

  // Returns just after the tick that lies phase clk_mc cycles past a clk_cfg edge.
  task automatic align_phase(int phase);
    do
      @(tick_done);
    while (cycle - cfg_last_edge != phase);
  endtask

  // REGISTER ACCESSES
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] value);
    int id = reg_next_id++;
    reg_queue.push_back('{write: write, address: address, data: data, id: id});
    while (!reg_results.exists(id))
      @(tick_done);
    value = reg_results[id];
    reg_results.delete(id);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    reg_access(0, address, 0, value);
  endtask

  task automatic register_check(logic [15:0] address);
    logic [31:0] ignored;
    reg_access(0, address, 0, ignored);
  endtask

  task automatic check_all_registers();
    logic [15:0] unmapped[4] = '{16'h003C, 16'h0040, 16'h0100, 16'hFFFC};
    register_check(REG_CONTROL);
    register_check(REG_ENABLE);
    register_check(REG_STATUS);
    register_check(REG_ID);
    for (int i = 0; i < COUNTERS; i++)
      register_check(REG_COUNTERS + 16'(4 * i));
    foreach (unmapped[i])
      register_check(unmapped[i]);
  endtask

  task automatic set_encodings(logic [31:0] control, logic [31:0] enables);
    register_write(REG_CONTROL, control & 32'h1);
    register_write(REG_ENABLE, enables);
    wait_cycles(16);
  endtask

  // RESETS
  task automatic assert_reset(int domain);
    if (trace)
      $display("trace %0d reset %0d asserted", cycle, domain);
    case (domain)
      MC: begin
        rst_mc_n = 0;
        clear_ready();
        reset_assert[MC] = cycle;
        reset_release[MC] = NEVER;
      end
      DFI: begin
        rst_dfi_n = 0;
        clear_ready();
        reset_assert[DFI] = dfi_count;
        reset_release[DFI] = NEVER;
        if (scheduler_lag > 0)
          scheduler_reset_due = dfi_count + scheduler_lag;
        else
          scheduler_reset();
      end
      default: begin
        rst_cfg_n = 0;
        reset_assert[CFG] = cfg_count;
        reset_release[CFG] = NEVER;
        control_value = CONTROL_RESET;
        enable_value = ENABLE_RESET;
        add_setting(cycle, cycle + 32);
        status_value = 0;
        status_sure_after = NEVER;
        clear_start = cycle;
        clear_end = NEVER;
        reads_since_clear = 0;
        fetches_since_clear = 0;
        orphan_slack = 0;
        forward_exact = 0;
      end
    endcase
  endtask

  task automatic release_reset(int domain);
    if (trace)
      $display("trace %0d reset %0d released", cycle, domain);
    case (domain)
      MC: begin
        rst_mc_n = 1;
        reset_release[MC] = cycle;
      end
      DFI: begin
        rst_dfi_n = 1;
        reset_release[DFI] = dfi_count;
      end
      default: begin
        rst_cfg_n = 1;
        reset_release[CFG] = cfg_count;
        clear_end = cycle + 32;
        status_sure_after = cycle + 36;
      end
    endcase
  endtask

  // A channel reset drops every request, flit and read of the host side. Writes that were taken
  // become orphans: their accesses may still reach the scheduler, in order, or never.
  function automatic void host_reset();
    if (host_req_valid) begin
      if (request_current.write)
        writes.delete(request_current.serial);
      else
        tag_busy[request_current.tag]--;
    end
    foreach (request_queue[i])
      if (request_queue[i].write)
        writes.delete(request_queue[i].serial);
    request_queue.delete();
    host_req_valid = 0;
    flit_queue.delete();
    host_wdata_valid = 0;
    flits_accepted = 0;
    flit_serial_base = next_serial;
    foreach (pending_writes[pair]) begin
      for (int i = 0; i < pending_writes[pair].size(); i++) begin
        writes[pending_writes[pair][i]].orphan = 1;
        orphan_writes[pair].push_back(pending_writes[pair][i]);
        orphan_count++;
      end
      if (pending_writes[pair].size() != 0)
        unsettled[pair] = 1;
    end
    pending_writes.delete();
    pending_write_count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      for (int i = 0; i < reads[tag].size(); i++)
        dropped_pairs[reads[tag][i].pair] = 1;
      reads[tag].delete();
      tag_busy[tag] = 0;
    end
    outstanding_reads = 0;
    return_active = 0;
    next_tag = (next_tag + 128) % 256;
    ignore_returns_through = cycle + 2;
    for (int id = 0; id < 64; id++) begin
      if (id_state[id] == ID_WAIT1 || id_state[id] == ID_HALF0 || id_state[id] == ID_HALF1)
        id_after_mc_reset[id] = 1;
      if (id_state[id] == ID_FORGOT0 || id_state[id] == ID_FORGOT1)
        id_state[id] = ID_IDLE;
    end
    forgotten_commands = 0;
    forward_exact = 0;
  endfunction

  // After the clk_dfi side has drained, the pairs of orphan writes hold whatever reached the
  // scheduler, which every later read must return.
  function automatic void settle();
    foreach (unsettled[pair]) begin
      shadow[pair] = memory_pair(pair);
      if (orphan_writes.exists(pair)) begin
        for (int i = 0; i < orphan_writes[pair].size(); i++)
          writes.delete(orphan_writes[pair][i]);
        orphan_writes.delete(pair);
      end
      if (half1_due.exists(pair))
        half1_due.delete(pair);
    end
    unsettled.delete();
    dropped_pairs.delete();
    held_valid = 0;
    orphan_slack += orphan_count;
    orphan_count = 0;
  endfunction

  // From a random start state the three resets are released at the power-on minimum of 64 cycles.
  task automatic power_on();
    wait_cycles(12);
    div_sync = 1;
    @(tick_done);
    div_sync = 0;
    wait_cycles(4);
    checks_on = 1;
    if (random_start)
      wait_cycles(64 - int'(cycle));
    else
      wait_cycles(64);
    for (int order = random_range(0, 5), n = 0; n < 3; n++) begin
      int domain = (order + n * (order % 2 ? 2 : 1)) % 3;
      release_reset(domain);
      wait_cycles(random_range(0, 3));
    end
    clear_end = cycle + 32;
    forward_exact = 1;
    ignore_returns_through = cycle + 5;
    wait_cycles(40);
    if (!host_req_ready)
      fail("host_req_ready still low 40 cycles after power-on reset");
  endtask

  // TRAFFIC
  logic [30:0] pool[$];
  bit traffic_stop = 0;
  bit traffic_running = 0;

  function automatic void make_pool(int size);
    pool.delete();
    repeat (size)
      pool.push_back(fresh_pair());
  endfunction

  // Pairs of reads that rst_mc_n dropped wait until the block has settled, because a command that the clk_dfi
  // side still holds for the dropped read cannot be told from the command of a new read of the pair.
  function automatic logic [30:0] pool_pick();
    logic [30:0] pair;
    repeat (16) begin
      pair = pool[random_range(0, pool.size() - 1)];
      if (!unsettled.exists(pair) && !dropped_pairs.exists(pair))
        return pair;
    end
    return fresh_pair();
  endfunction

  task automatic traffic(int requests, int write_percent, int queue_limit = 6);
    int issued = 0;
    traffic_running = 1;
    while (issued < requests && !traffic_stop) begin
      if (request_queue.size() < queue_limit && flit_queue.size() < 4 * queue_limit) begin
        logic [30:0] pair = pool_pick();
        if (chance(write_percent)) begin
          enqueue_write(pair, make_pair(mixed_kind()));
          issued++;
        end else if (enqueue_read(pair)) begin
          issued++;
        end
      end
      @(tick_done);
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(tick_done);
    traffic_stop = 0;
  endtask

  task automatic readies_on();
    rdata_mode = READY_ON;
    wr_mode = READY_ON;
    cmd_mode = READY_ON;
    request_hold = 0;
    flit_hold = 0;
  endtask

  task automatic read_back(logic [30:0] pairs[$]);
    foreach (pairs[i]) begin
      while (request_queue.size() > 8)
        @(tick_done);
      while (!enqueue_read(pairs[i]))
        @(tick_done);
    end
  endtask

  function automatic void preload_pair(logic [30:0] pair, pair_t data, int encoding, logic [7:0] flag = 0,
                                       bit bad_header = 0);
    access_t access;
    used_pairs[pair] = 1;
    shadow[pair] = data;
    if (encoding == 0) begin
      memory[{pair, 1'b0}] = '{data: data[511:0], flag: flag};
      memory[{pair, 1'b1}] = '{data: data[1023:512], flag: 8'h00};
      return;
    end
    access = pack(data, encoding);
    if (bad_header)
      access[7:0] = 8'hF0 | 8'(7 - encoding);
    memory[{pair, 1'b0}] = '{data: access, flag: 8'(encoding)};
  endfunction

  function automatic real window_rate(longint times[$], longint first, longint last);
    longint start = -1;
    longint stop = -1;
    int count = 0;
    foreach (times[i])
      if (times[i] >= first && times[i] <= last) begin
        if (start < 0)
          start = times[i];
        stop = times[i];
        count++;
      end
    if (count < 2)
      return 1.0e9;
    return real'(stop - start) / real'(count - 1);
  endfunction

  // Growth of the largest lag from the first third of the window to the last third.
  function automatic longint lag_growth(longint times[$], longint lags[$], longint first, longint last);
    longint third = (last - first) / 3;
    longint early = 0;
    longint late = 0;
    foreach (times[i]) begin
      if (times[i] >= first && times[i] < first + third && lags[i] > early)
        early = lags[i];
      if (times[i] > last - third && times[i] <= last && lags[i] > late)
        late = lags[i];
    end
    return late - early;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [30:0] read_set[$];
    logic [30:0] recent[$];
    int steady = 3000;
    int warm = 600;
    longint start;
    longint first;
    longint last;
    real write_rate;
    real read_rate;
    longint growth;
    void'($value$plusargs("cycles=%d", steady));

    repeat (64) begin
      logic [30:0] pair = fresh_pair();
      read_set.push_back(pair);
      enqueue_write(pair, make_pair(mixed_kind()));
    end
    wait_quiet();

    // one write and one read offered every four cycles
    start = cycle;
    first = start + warm;
    last = first + steady;
    while (cycle < last) begin
      if ((cycle - start) % 4 == 0) begin
        if (flit_queue.size() < 32) begin
          logic [30:0] pair = fresh_pair();
          enqueue_write(pair, make_pair(mixed_kind()));
          recent.push_back(pair);
          if (recent.size() > 32)
            void'(recent.pop_front());
        end
        if (request_queue.size() < 8) begin
          if (chance(90) || recent.size() < 32)
            void'(enqueue_read(read_set[random_range(0, read_set.size() - 1)]));
          else
            void'(enqueue_read(recent[random_range(0, 15)]));
        end
      end
      @(tick_done);
    end
    wait_quiet();

    write_rate = window_rate(write_flit_times, first, last);
    growth = lag_growth(write_done_times, write_lag, first, last);
    if (growth > 24) begin
      note($sformatf("write lag grew by %0d cycles over the window", growth));
      write_rate = window_rate(write_done_times, first, last);
    end
    read_rate = window_rate(read_accept_times, first, last);
    growth = lag_growth(read_done_times, read_lag, first, last);
    if (growth > 24) begin
      note($sformatf("read lag grew by %0d cycles over the window", growth));
      read_rate = window_rate(read_done_times, first, last);
    end
    $display("FIGURE write_cycles_per_pair %0.2f", write_rate);
    $display("FIGURE read_cycles_per_pair %0.2f", read_rate);
    if (write_rate > 4.0)
      fail($sformatf("sustained write throughput is %0.2f clk_mc cycles a pair, above 4", write_rate));
    if (read_rate > 4.0)
      fail($sformatf("sustained read throughput is %0.2f clk_mc cycles a pair, above 4", read_rate));
  endtask

  // LATENCY
  task automatic test_latency();
    measure_latency = 1;
    for (int kind = 0; kind <= 6; kind++)
      for (int phase = 0; phase < 4; phase++) begin
        wait_quiet();
        align_phase(phase);
        enqueue_write(fresh_pair(), make_pair(kind));
      end
    wait_quiet();
    $display("FIGURE write_latency_cycles %0d", write_latency_max);
    if (write_latency_max < 0 || write_latency_max > 12)
      fail($sformatf("write latency %0d clk_mc cycles, limit 12", write_latency_max));

    delay_min = 3;
    delay_max = 3;
    for (int phase = 0; phase < 8; phase++) begin
      logic [30:0] pair = fresh_pair();
      wait_quiet();
      if (phase < 4)
        preload_pair(pair, random_pair(), 0);
      else
        enqueue_write(pair, random_pair());
      wait_quiet();
      align_phase(phase % 4);
      void'(enqueue_read(pair));
    end
    wait_quiet();
    delay_min = 3;
    delay_max = round_trip_limit;
    $display("FIGURE second_fetch_cycles %0d", second_fetch_max);
    if (second_fetch_max < 0 || second_fetch_max > 6)
      fail($sformatf("second-fetch latency %0d clk_dfi cycles, limit 6", second_fetch_max));
    measure_latency = 0;
  endtask

  // ENCODINGS
  function automatic pair_t put_word(pair_t pair, int width, int index, logic [63:0] value);
    pair_t mask = pair_t'(word_mask(width)) << (8 * width * index);
    return (pair & ~mask) | ((pair_t'(value & word_mask(width)) << (8 * width * index)) & mask);
  endfunction

  // Pairs that miss an encoding by one word: a bit flipped in the top, middle or low part of one
  // word of a zero or repeated pair, or one delta a step past either end of its range.
  task automatic near_misses();
    for (int i = 0; i < 16; i++) begin
      pair_t data = '0;
      data[64 * i + random_range(0, 63)] = 1'b1;
      enqueue_write(fresh_pair(), data);
    end
    for (int i = 1; i < 16; i++) begin
      int flip_bit[3] = '{random_range(0, 7), random_range(8, 15), random_range(16, 63)};
      foreach (flip_bit[part]) begin
        pair_t data = make_pair(2);
        data[64 * i + flip_bit[part]] ^= 1'b1;
        enqueue_write(fresh_pair(), data);
      end
    end
    for (int kind = 3; kind <= 6; kind++) begin
      int width = word_bytes(kind);
      int bits = delta_bits(kind);
      for (int i = 1; i < 128 / width; i++)
        for (int above = 0; above < 2; above++) begin
          pair_t data = make_pair(kind);
          logic [63:0] base = word_at(data, width, 0);
          longint step = above ? longint'(1) << (bits - 1) : -(longint'(1) << (bits - 1)) - 1;
          enqueue_write(fresh_pair(), put_word(data, width, i, base + 64'(step)));
          while (request_queue.size() > 8)
            @(tick_done);
        end
    end
  endtask

  task automatic test_encodings();
    int file;
    string line;
    pair_t pair_value;
    logic [31:0] control;
    logic [31:0] enables;
    int encoding;
    access_t access;
    logic [31:0] last_control = CONTROL_RESET;
    logic [31:0] last_enables = ENABLE_RESET;
    logic [30:0] written[$];
    logic [30:0] loaded[$];
    int vectors = 0;

    // vectors of the Python model, checked against the bench's own encoder
    file = $fopen("tests/cases/bench_encodings.txt", "r");
    if (file == 0) begin
      fail("cannot read tests/cases/bench_encodings.txt");
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h %d %h", pair_value, control, enables, encoding, access) != 5) begin
        fail($sformatf("unparsed vector line: %s", line));
        continue;
      end
      vectors++;
      if (choose(pair_value, control, enables) != encoding)
        fail($sformatf("vector %0d: bench encoder picks %0d, model %0d", vectors,
                       choose(pair_value, control, enables), encoding));
      if (encoding != 0 && pack(pair_value, encoding) != access)
        fail($sformatf("vector %0d: bench packer differs from the model", vectors));
      if (encoding != 0 && unpack(access, encoding) != pair_value)
        fail($sformatf("vector %0d: bench unpacker differs from the model", vectors));

      if (control != last_control || enables != last_enables) begin
        wait_quiet();
        set_encodings(control, enables);
        last_control = control;
        last_enables = enables;
      end
      written.push_back(fresh_pair());
      enqueue_write(written[$], pair_value);
    end
    $fclose(file);
    if (vectors < 50)
      fail($sformatf("only %0d encoding vectors read", vectors));
    wait_quiet();
    set_encodings(CONTROL_RESET, ENABLE_RESET);
    read_back(written);
    wait_quiet();

    // accesses placed in the scheduler's memory, header spoilt in some
    for (int k = 1; k <= 6; k++)
      for (int n = 0; n < 4; n++) begin
        pair_t data = make_pair(k == 1 ? 1 : (k == 2 ? 2 : k));
        logic [30:0] pair = fresh_pair();
        preload_pair(pair, data, k, 0, n == 3);
        loaded.push_back(pair);
      end
    for (int flag = 7; flag <= 15; flag++) begin
      logic [30:0] pair = fresh_pair();
      preload_pair(pair, random_pair(), 0, 8'(flag));
      loaded.push_back(pair);
    end
    repeat (4)
      loaded.push_back(fresh_pair());
    read_back(loaded);
    wait_quiet();

    // near misses in every word position
    near_misses();
    wait_quiet();

    // settings changed under traffic
    make_pool(24);
    fork
      traffic(400, 60);
      begin
        while (traffic_running || cycle < 100) begin
          logic [31:0] value = random32() & ENABLE_MASK;
          if (chance(50))
            value |= 32'h2;
          register_write(REG_ENABLE, value);
          register_write(REG_CONTROL, chance(85));
          wait_cycles(random_range(10, 80));
        end
      end
    join
    wait_quiet();
    set_encodings(CONTROL_RESET, ENABLE_RESET);
    read_back(pool);
    wait_quiet();
  endtask

  // SCRIPTED CASES
  function automatic int kind_of(string name);
    case (name)
      "plain": return 0;
      "zero": return 1;
      "repeat": return 2;
      "base8-delta8": return 3;
      "base2-delta4": return 4;
      "base4-delta8": return 5;
      "base8-delta16": return 6;
      "mixed": return mixed_kind();
      default: begin
        fail($sformatf("unknown pair kind %s", name));
        return 0;
      end
    endcase
  endfunction

  function automatic ready_mode_t mode_of(string name);
    case (name)
      "on": return READY_ON;
      "off": return READY_OFF;
      "random": return READY_RANDOM;
      "pulse_low": return READY_PULSE_LOW;
      "pulse_high": return READY_PULSE_HIGH;
      "bursts": return READY_BURSTS;
      default: begin
        fail($sformatf("unknown ready pattern %s", name));
        return READY_ON;
      end
    endcase
  endfunction

  function automatic int split_words(string line, ref string word[4]);
    int count = 0;
    int start = -1;
    foreach (word[i])
      word[i] = "";
    for (int i = 0; i <= line.len(); i++) begin
      bit blank = i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
      if (!blank && start < 0)
        start = i;
      if (blank && start >= 0) begin
        if (count < 4)
          word[count] = line.substr(start, i - 1);
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  // Pair names pN or a range pA-pB.
  function automatic bit pair_range(string name, output int first, output int last);
    int dash = -1;
    first = 0;
    last = -1;
    if (name.len() < 2 || name[0] != "p")
      return 0;
    for (int i = 1; i < name.len(); i++)
      if (name[i] == "-")
        dash = i;
    if (dash < 0) begin
      first = name.substr(1, name.len() - 1).atoi();
      last = first;
    end else begin
      first = name.substr(1, dash - 1).atoi();
      last = name.substr(dash + 2, name.len() - 1).atoi();
    end
    return 1;
  endfunction

  task automatic run_script(string path);
    int file;
    int line_number = 0;
    string line;
    string word[4];
    logic [30:0] names[int];
    int count;
    int first;
    int last;
    int tag;
    int cases = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      count = split_words(line, word);
      if (count == 0 || word[0][0] == "#")
        continue;
      if (pair_range(word[1], first, last))
        for (int i = first; i <= last; i++)
          if (!names.exists(i))
            names[i] = fresh_pair();
      case (word[0])
        "case": begin
          names.delete();
          cases++;
          note($sformatf("case %s", word[1]));
        end
        "write":
          for (int i = first; i <= last; i++)
            enqueue_write(names[i], make_pair(kind_of(word[2])));
        "read": begin
          tag = word[2] == "tag" ? word[3].atoi() : -1;
          for (int i = first; i <= last; i++)
            while (!enqueue_read(names[i], tag))
              @(tick_done);
        end
        "preload":
          for (int i = first; i <= last; i++) begin
            int kind = kind_of(word[2]);
            preload_pair(names[i], make_pair(kind), kind);
          end
        "hold":
          if (word[1] == "requests")
            request_hold = word[2] == "on";
          else
            flit_hold = word[2] == "on";
        "ready":
          case (word[1])
            "wr": wr_mode = mode_of(word[2]);
            "cmd": cmd_mode = mode_of(word[2]);
            default: rdata_mode = mode_of(word[2]);
          endcase
        "delay": begin
          delay_min = word[1].atoi();
          delay_max = word[2].atoi() > round_trip_limit ? round_trip_limit : word[2].atoi();
        end
        "wait":
          wait_cycles(word[1].atoi());
        "quiet":
          wait_quiet();
        default:
          fail($sformatf("%s line %0d: unknown command %s", path, line_number, word[0]));
      endcase
    end
    $fclose(file);
    if (cases == 0)
      fail($sformatf("no case in %s", path));
    readies_on();
    delay_min = 3;
    delay_max = round_trip_limit;
    wait_quiet();
  endtask

  // Returns for ids that have no command outstanding, which the block must drop.
  task automatic spurious_returns(int count);
    wait_quiet();
    spurious_ok = 1;
    repeat (count) begin
      do
        @(tick_done);
      while (!at_dfi);
      sch_rd_valid = 1;
      sch_rd_id = 6'(random_range(0, DEPTH - 1));
      sch_rd_flag = 8'(random_range(0, 15));
      sch_rd_data = random_access();
      do
        @(tick_done);
      while (!at_dfi);
      sch_rd_valid = 0;
    end
    spurious_ok = 0;
    wait_cycles(40);
    if (host_rdata_valid || p_cmd_valid)
      fail("the block acted on returned data of an id with no command");
  endtask

  // ORDERING CASES OF THE PROTOCOL MODELS
  // Each task follows one case of tests/cases/ordering_*.txt, and the scoreboard and scheduler model
  // supply its expected outcome.
  task automatic mc_reset_pulse();
    assert_reset(MC);
    wait_cycles(4);
    host_reset();
    wait_cycles(4);
    release_reset(MC);
  endtask

  task automatic wait_command_shown();
    bit done = 0;
    for (int n = 0; n < 400 && !done; n++) begin
      @(tick_done);
      done = sch_rd_cmd_valid;
    end
    if (!done)
      fail("no read command shown");
  endtask

  task automatic wait_command_taken(logic [31:0] address, longint since);
    bit done = 0;
    for (int n = 0; n < 600 && !done; n++) begin
      @(tick_done);
      done = last_command_cycle > since && last_command_address == address;
    end
    if (!done)
      fail($sformatf("command %h was not taken", address));
  endtask

  task automatic wait_written(logic [30:0] pair);
    bit done = 0;
    for (int n = 0; n < 2000 && !done; n++) begin
      @(tick_done);
      done = !pending_writes.exists(pair) || pending_writes[pair].size() == 0;
    end
    if (!done)
      fail($sformatf("write of pair %h did not reach the scheduler", pair));
  endtask

  task automatic ordering_forward_count();
    logic [30:0] pair = fresh_pair();
    note("case ordering_forward_count");
    rdata_mode = READY_OFF;
    flit_hold = 1;
    enqueue_write(pair, make_pair(0));
    void'(enqueue_read(pair));
    void'(enqueue_read(pair));
    wait_cycles(12);
    flit_hold = 0;
    wait_cycles(30);
    rdata_budget = 4;
    wait_written(pair);
    repeat (64)
      enqueue_write(fresh_pair(), make_pair(mixed_kind()));
    wait_cycles(600);
    rdata_budget = -1;
    rdata_mode = READY_ON;
    wait_quiet();
  endtask

  task automatic ordering_hit_at_free();
    note("case ordering_hit_at_free");
    for (int offset = 4; offset < 24; offset++) begin
      logic [30:0] pair = fresh_pair();
      rdata_mode = READY_OFF;
      enqueue_write(pair, make_pair(1));
      wait_cycles(offset);
      void'(enqueue_read(pair));
      repeat (64)
        enqueue_write(fresh_pair(), make_pair(mixed_kind()));
      wait_cycles(300);
      rdata_mode = READY_ON;
      wait_quiet();
    end
  endtask

  task automatic ordering_orphan_data_allocation();
    note("case ordering_orphan_data_allocation");
    delay_min = 8;
    delay_max = 8;
    for (int offset = 0; offset < 12; offset++) begin
      logic [30:0] first = fresh_pair();
      logic [30:0] second = fresh_pair();
      longint released;
      preload_pair(second, random_pair(), 0);
      cmd_mode = READY_OFF;
      void'(enqueue_read(first));
      wait_command_shown();
      mc_reset_pulse();
      released = cycle;
      wait_cycles(4);
      cmd_mode = READY_ON;
      wait_command_taken({first, 1'b0}, released);
      wait_cycles(8 + offset);
      void'(enqueue_read(second));
      wait_quiet();
      settle();
    end
    delay_min = 3;
    delay_max = round_trip_limit;
  endtask

  task automatic ordering_port_register_id();
    note("case ordering_port_register_id");
    delay_min = 10;
    for (int same = 0; same < 2; same++) begin
      logic [30:0] first = fresh_pair();
      logic [30:0] second = same ? first : fresh_pair();
      preload_pair(first, random_pair(), 0);
      if (!same)
        preload_pair(second, make_pair(5), 5);
      cmd_mode = READY_OFF;
      void'(enqueue_read(first));
      wait_command_shown();
      mc_reset_pulse();
      void'(enqueue_read(second));
      wait_cycles(40);
      cmd_mode = READY_ON;
      wait_quiet();
      settle();
    end
    delay_min = 3;
  endtask

  task automatic ordering_reissue_halves();
    logic [30:0] pair = fresh_pair();
    pair_t old_data = random_pair();
    longint start;
    note("case ordering_reissue_halves");
    preload_pair(pair, old_data, 0);
    hold_return = 1;
    hold_address = {pair, 1'b1};
    start = cycle;
    void'(enqueue_read(pair));
    wait_command_taken({pair, 1'b1}, start);
    enqueue_write(pair, random_pair());
    wait_cycles(20);
    if (stored_at({pair, 1'b0}).data != old_data[511:0])
      fail($sformatf("pair %h written while a read of it waits for its half 1", pair));
    assert_reset(DFI);
    wait_cycles(16);
    release_reset(DFI);
    hold_return = 0;
    wait_quiet();
    void'(enqueue_read(pair));
    wait_quiet();
  endtask

  task automatic ordering_reissue_in_flight();
    note("case ordering_reissue_in_flight");
    delay_min = 6;
    delay_max = 6;
    for (int early = 0; early < 4; early++) begin
      logic [30:0] pair = fresh_pair();
      longint start = cycle;
      longint arrival;
      preload_pair(pair, random_pair(), 0);
      void'(enqueue_read(pair));
      wait_command_taken({pair, 1'b0}, start);
      arrival = last_return_slot[{pair, 1'b0}];
      do
        @(tick_done);
      while (!(at_dfi && dfi_count >= arrival + early));
      assert_reset(DFI);
      wait_cycles(16);
      release_reset(DFI);
      wait_quiet();
    end
    delay_min = 3;
    delay_max = round_trip_limit;
  endtask

  task automatic ordering_valid_in_reset();
    note("case ordering_valid_in_reset");
    for (int lag = 0; lag <= 5; lag += 5) begin
      logic [30:0] written = fresh_pair();
      logic [30:0] fetched = fresh_pair();
      bit shown = 0;
      preload_pair(fetched, random_pair(), 0);
      wr_mode = READY_OFF;
      cmd_mode = READY_OFF;
      enqueue_write(written, random_pair());
      void'(enqueue_read(fetched));
      for (int n = 0; n < 400 && !shown; n++) begin
        @(tick_done);
        shown = sch_wr_valid && sch_rd_cmd_valid;
      end
      if (!shown)
        fail("sch_wr_valid and sch_rd_cmd_valid never high together");
      scheduler_lag = lag;
      if (lag != 0) begin
        wr_mode = READY_ON;
        cmd_mode = READY_ON;
      end
      assert_reset(DFI);
      wait_cycles(16);
      release_reset(DFI);
      scheduler_lag = 0;
      readies_on();
      wait_quiet();
      void'(enqueue_read(written));
      void'(enqueue_read(fetched));
      wait_quiet();
    end
  endtask

  task automatic ordering_write_acceptance_reset();
    note("case ordering_write_acceptance_reset");
    for (int later = 0; later < 8; later++) begin
      logic [30:0] pair = fresh_pair();
      bit taken = 0;
      if (later < 4) begin
        wr_budget = 1;
        enqueue_write(pair, random_pair());
        for (int n = 0; n < 400 && !taken; n++) begin
          @(tick_done);
          taken = half1_due.exists(pair) && half1_due[pair];
        end
      end else begin
        enqueue_write(pair, random_pair());
        enqueue_write(pair, random_pair());
        for (int n = 0; n < 400 && !taken; n++) begin
          @(tick_done);
          taken = pending_writes.exists(pair) && pending_writes[pair].size() == 0;
        end
      end
      if (!taken)
        fail($sformatf("accesses of pair %h not taken", pair));
      wait_cycles(later % 4);
      assert_reset(DFI);
      wait_cycles(16);
      release_reset(DFI);
      wr_budget = -1;
      wait_quiet();
      void'(enqueue_read(pair));
      wait_quiet();
    end
  endtask

  // One half-0 command stays unanswered while 40 reads (80 commands) queue behind it, and rst_dfi_n
  // must then issue it again. The block may hold the later reads back meanwhile.
  task automatic held_command_reissue();
    logic [30:0] held = fresh_pair();
    longint start = cycle;
    note("case held_command_reissue");
    preload_pair(held, random_pair(), 0);
    hold_return = 1;
    hold_address = {held, 1'b0};
    void'(enqueue_read(held));
    wait_command_taken({held, 1'b0}, start);
    repeat (40)
      void'(enqueue_read(fresh_pair()));
    wait_cycles(1500);
    assert_reset(DFI);
    wait_cycles(16);
    release_reset(DFI);
    hold_return = 0;
    wait_quiet();
  endtask

  task automatic ordering_cases();
    ordering_forward_count();
    ordering_hit_at_free();
    ordering_orphan_data_allocation();
    ordering_port_register_id();
    ordering_reissue_halves();
    ordering_reissue_in_flight();
    ordering_valid_in_reset();
    ordering_write_acceptance_reset();
    held_command_reissue();
  endtask

  // A read R and then a plain write W of one pair, with R in each entry in turn. W must not reach the
  // scheduler before R's half 1 has returned, so R's half-1 command still finds the old data. Ids are
  // taken lowest first, so reads of fresh pairs under long delays fill the entries below R. Each entry
  // takes a pair and its complement, so that every address bit is seen at both values.
  task automatic read_before_write_each_id();
    note("case read_before_write_each_id");
    delay_min = round_trip_limit;
    delay_max = round_trip_limit;
    for (int id = 0; id < DEPTH; id++) begin
      logic [30:0] first = fresh_pair();
      for (int complement = 0; complement < 2; complement++) begin
        logic [30:0] pair = complement ? ~first : first;
        logic [30:0] pairs[$];
        pair_t old_data = random_pair();
        longint start;
        repeat (id) begin
          pairs.push_back(fresh_pair());
          preload_pair(pairs[$], random_pair(), 0);
        end
        preload_pair(pair, old_data, 0);
        read_back(pairs);
        start = cycle;
        void'(enqueue_read(pair));
        enqueue_write(pair, random_pair());
        wait_command_taken({pair, 1'b0}, start);
        if (id_state[id] != ID_HALF0 || id_address[id] != {pair, 1'b0})
          fail($sformatf("read of pair %h did not take id %0d", pair, id));
        wait_command_taken({pair, 1'b1}, start);
        if (stored_at({pair, 1'b0}).data != old_data[511:0])
          fail($sformatf("pair %h written before the read accepted ahead of the write had its half 1", pair));
        wait_quiet();
      end
    end
    delay_min = 3;
    delay_max = round_trip_limit;
  endtask

  // COLLISIONS
  task automatic test_collisions();
    run_script("tests/cases/bench_collisions.txt");
    ordering_cases();
    read_before_write_each_id();

    make_pool(6);
    rdata_mode = READY_BURSTS;
    wr_mode = READY_BURSTS;
    cmd_mode = READY_BURSTS;
    delay_min = 2;
    spurious_rate = 30;
    traffic(1200, 50);
    spurious_rate = 0;
    note($sformatf("%0d returns sent for ids with no command", spurious_sent));
    readies_on();
    wait_quiet();
    delay_min = 3;

    spurious_returns(12);
    traffic(200, 50);
    wait_quiet();
    register_write(REG_CONTROL, 32'h3);
    traffic(200, 50);
    wait_quiet();
  endtask

  // FORWARDING UNDER A RETURN STALL
  task automatic test_forwarding();
    logic [30:0] filled[$];
    logic [30:0] target;
    pair_t data;
    longint taken;

    repeat (64) begin
      filled.push_back(fresh_pair());
      enqueue_write(filled[$], make_pair(mixed_kind()));
    end
    wait_quiet();

    // return queue full, then two reads that hit one staging slot
    rdata_mode = READY_OFF;
    read_back(filled);
    for (int i = 0; i < 6; i++)
      void'(enqueue_read(filled[i]));
    wait_cycles(400);
    wr_mode = READY_OFF;
    target = fresh_pair();
    data = make_pair(0);
    enqueue_write(target, data);
    void'(enqueue_read(target));
    void'(enqueue_read(target));
    wait_cycles(60);

    // the slot's write leaves and every slot is taken again
    wr_mode = READY_ON;
    taken = writes_accepted;
    repeat (72)
      enqueue_write(fresh_pair(), make_pair(mixed_kind()));
    wait_cycles(1000);
    note($sformatf("%0d writes taken while the return queue was full", writes_accepted - taken));
    rdata_mode = READY_ON;
    wait_quiet();

    // reads that follow a write closely, while other writes reuse slots
    rdata_mode = READY_BURSTS;
    wr_mode = READY_BURSTS;
    for (int offset = 0; offset < 32; offset++) begin
      target = fresh_pair();
      enqueue_write(target, make_pair(mixed_kind()));
      repeat (offset % 4)
        enqueue_write(fresh_pair(), make_pair(mixed_kind()));
      wait_cycles(offset);
      void'(enqueue_read(target));
      void'(enqueue_read(target));
      repeat (3)
        enqueue_write(fresh_pair(), make_pair(mixed_kind()));
    end
    readies_on();
    wait_quiet();

    // Every slot forwarded while the scheduler stalls, three rounds over. Staging holds 64 writes,
    // so the reads behind them must be answered before sch_wr_ready rises again.
    for (int round = 0; round < 3; round++) begin
      logic [30:0] staged[$];
      bit answered = 0;
      wr_mode = READY_OFF;
      repeat (64) begin
        staged.push_back(fresh_pair());
        enqueue_write(staged[$], make_pair(mixed_kind()));
      end
      foreach (staged[i])
        void'(enqueue_read(staged[i]));
      for (int n = 0; n < 3000 && !answered; n++) begin
        @(tick_done);
        answered = request_queue.size() == 0 && !host_req_valid && outstanding_reads == 0;
      end
      if (!answered)
        fail($sformatf("round %0d: %0d reads of 64 staged writes not answered while sch_wr_ready is low", round,
                       outstanding_reads));
      wr_mode = READY_ON;
      wait_quiet();
    end
  endtask

  // READY PATTERNS
  task automatic test_ready();
    ready_mode_t patterns[6][3] = '{
      '{READY_RANDOM, READY_RANDOM, READY_RANDOM},
      '{READY_PULSE_LOW, READY_PULSE_LOW, READY_PULSE_LOW},
      '{READY_PULSE_HIGH, READY_PULSE_HIGH, READY_PULSE_HIGH},
      '{READY_BURSTS, READY_BURSTS, READY_BURSTS},
      '{READY_PULSE_LOW, READY_PULSE_HIGH, READY_RANDOM},
      '{READY_PULSE_HIGH, READY_RANDOM, READY_PULSE_LOW}
    };
    make_pool(24);
    foreach (patterns[i]) begin
      rdata_mode = patterns[i][0];
      wr_mode = patterns[i][1];
      cmd_mode = patterns[i][2];
      request_rate = i % 2 ? 60 : 100;
      flit_rate = i % 3 ? 100 : 70;
      traffic(300, 50);
    end
    request_rate = 100;
    flit_rate = 100;
    readies_on();
    wait_quiet();
    reads_ready_together();
  endtask

  // Reads of fresh pairs that keep many reads ready at once. Mostly plain pairs behind a bursty
  // sch_rd_cmd_ready and long scheduler delays pile up half-1 commands, and a bursty host credit
  // then piles up complete reads in front of a full return queue.
  task automatic reads_ready_together();
    int earlier_max[2] = passes_max;
    passes_max = '{0, 0};
    for (int round = 0; round < 2; round++) begin
      logic [30:0] pairs[$];
      repeat (round == 0 ? 400 : 300) begin
        logic [30:0] pair = fresh_pair();
        int kind = chance(round == 0 ? 80 : 50) ? 0 : random_range(1, 6);
        preload_pair(pair, make_pair(kind), kind);
        pairs.push_back(pair);
      end
      if (round == 0) begin
        cmd_mode = READY_BURSTS;
        delay_min = 8;
      end else begin
        rdata_mode = READY_BURSTS;
      end
      read_back(pairs);
      readies_on();
      wait_quiet();
      delay_min = 3;
    end
    note($sformatf("reads ready together: one read passed by up to %0d half-1 commands and %0d returns",
                   passes_max[HALF1_PICK], passes_max[RETURN_PICK]));
    if (passes_max[HALF1_PICK] < 3 || passes_max[RETURN_PICK] < 3)
      fail("no read was passed three times by reads ready after it, too little to check the order among ready reads");
    for (int kind = 0; kind < 2; kind++)
      if (earlier_max[kind] > passes_max[kind])
        passes_max[kind] = earlier_max[kind];
  endtask

  // RESETS ALONE AND TOGETHER
  task automatic first_cycle_accesses();
    void'(enqueue_read(pool_pick()));
    enqueue_write(pool_pick(), make_pair(mixed_kind()));
  endtask

  task automatic check_pool();
    wait_quiet();
    settle();
    read_back(pool);
    wait_quiet();
  endtask

  task automatic test_reset_mc();
    make_pool(32);
    for (int phase = 0; phase < 4; phase++) begin
      fork
        traffic(100000, 50);
      join_none
      wait_cycles(random_range(150, 250));
      wr_mode = phase % 2 ? READY_OFF : READY_RANDOM;
      cmd_mode = phase < 2 ? READY_OFF : READY_RANDOM;

      // port and skid registers fill
      wait_cycles(40);
      align_phase(phase);
      assert_reset(MC);
      wait_cycles(4);
      traffic_stop = 1;
      host_reset();
      wait_cycles(4);
      release_reset(MC);
      first_cycle_accesses();
      while (traffic_running)
        @(tick_done);
      traffic_stop = 0;
      wait_cycles(24);
      readies_on();
      check_pool();
    end
    register_write(REG_CONTROL, 32'h3);
    traffic(300, 50);
    wait_quiet();
  endtask

  task automatic test_reset_dfi();
    make_pool(40);
    delay_min = 10;
    for (int phase = 0; phase < 4; phase++) begin
      fork
        traffic(100000, 40);
      join_none
      wait_cycles(random_range(150, 250));
      wr_mode = phase % 2 ? READY_RANDOM : READY_ON;
      align_phase(phase);
      if (scheduler_outstanding == 0)
        fail("no read command outstanding at the scheduler when rst_dfi_n is asserted");
      note($sformatf("rst_dfi_n with %0d read commands outstanding", scheduler_outstanding));
      assert_reset(DFI);
      wait_cycles(16);
      release_reset(DFI);
      first_cycle_accesses();
      wait_cycles(200);
      stop_traffic();
      readies_on();
      check_pool();
    end
    reset_dfi_each_id();
    delay_min = 3;
    register_write(REG_CONTROL, 32'h3);
    traffic(300, 50);
    wait_quiet();
  endtask

  // rst_dfi_n while each id in turn has a half-0 command at the scheduler, so that every entry must
  // find its first load in the load order and issue it again. Ids are taken lowest first, so a burst
  // of id + 1 reads under long scheduler delays reaches the id.
  task automatic reset_dfi_each_id();
    delay_min = round_trip_limit;
    delay_max = round_trip_limit;
    for (int id = 0; id < DEPTH; id++) begin
      logic [30:0] pairs[$];
      bit loaded = 0;
      repeat (id + 1) begin
        pairs.push_back(fresh_pair());
        preload_pair(pairs[$], random_pair(), 0);
      end
      read_back(pairs);
      for (int n = 0; n < 600 && !loaded; n++) begin
        @(tick_done);
        loaded = at_dfi && id_state[id] == ID_HALF0;
      end
      if (!loaded)
        fail($sformatf("no half-0 command with id %0d at the scheduler", id));
      assert_reset(DFI);
      wait_cycles(16);
      release_reset(DFI);
      wait_quiet();
    end
    delay_min = 3;
    delay_max = round_trip_limit;
  endtask

  task automatic test_reset_cfg();
    make_pool(24);
    for (int phase = 0; phase < 4; phase++) begin
      set_encodings(1, phase % 2 ? 32'h54 : 32'h28);
      fork
        traffic(100000, 50);
      join_none
      wait_cycles(random_range(100, 200));
      align_phase(phase);
      assert_reset(CFG);
      wait_cycles(32);
      release_reset(CFG);
      check_all_registers();
      wait_cycles(100);
      stop_traffic();
      wait_quiet();
      check_all_registers();
    end
    register_write(REG_CONTROL, 32'h3);
    traffic(300, 50);
    wait_quiet();
  endtask

  task automatic test_reset_all();
    make_pool(32);
    for (int round = 0; round < 5; round++) begin
      int phase = round % 4;
      int lengths[3] = round < 4 ? '{8, 16, 32} : '{48, 40, 32};
      int released = 0;
      fork
        traffic(100000, 50);
      join_none
      wait_cycles(random_range(150, 250));
      set_encodings(1, 32'h3C);
      wr_mode = READY_RANDOM;
      align_phase(phase);
      assert_reset(MC);
      assert_reset(DFI);
      assert_reset(CFG);
      for (int n = 1; released < 3; n++) begin
        @(tick_done);
        if (n == 4) begin
          traffic_stop = 1;
          host_reset();
        end
        for (int domain = 0; domain < 3; domain++)
          if (n == lengths[domain]) begin
            release_reset(domain);
            released++;
            if (domain == MC)
              first_cycle_accesses();
            if (domain == CFG)
              fork
                register_check(REG_ENABLE);
              join_none
          end
      end
      while (traffic_running)
        @(tick_done);
      traffic_stop = 0;
      wait_cycles(24);
      readies_on();
      check_pool();
      check_all_registers();
    end
    register_write(REG_CONTROL, 32'h3);
    traffic(300, 50);
    wait_quiet();
  endtask

  // DIV_SYNC
  task automatic pulse_div_sync(int edge_offset);
    // Pulse after the tick that lies edge_offset cycles before a clk_cfg edge. The pulse is
    // sampled at the next clk_mc edge S: offset 3 is in phase, 2 and 4 are out of phase for both
    // clocks, and 1 is in phase for clk_dfi alone.
    do
      @(tick_done);
    while (cfg_next != cycle + edge_offset);
    div_sync = 1;
    @(tick_done);
    div_sync = 0;
  endtask

  task automatic check_status_and_clear();
    logic [31:0] value;
    wait_cycles(60);
    register_read(REG_STATUS, value);
    if (value[0] != status_value)
      fail($sformatf("STATUS.DIV_SYNC_ERROR is %b, expected %b", value[0], status_value));
    if (value[0]) begin
      register_write(REG_STATUS, 32'h0);
      register_check(REG_STATUS);
      register_write(REG_STATUS, 32'h1);
      register_check(REG_STATUS);
    end
  endtask

  task automatic test_div_sync();
    bit registers_stop = 0;
    make_pool(24);
    fork
      traffic(100000, 70);
      while (!registers_stop) begin
        register_write(REG_ENABLE, random32());
        register_check(REG_ENABLE);
        register_write(REG_CONTROL, chance(90));
        register_check(REG_CONTROL);
      end
    join_none
    wait_cycles(100);

    // in phase, out of phase for both, and in phase for clk_dfi alone
    for (int round = 0; round < 6; round++) begin
      pulse_div_sync(3);
      check_status_and_clear();
      pulse_div_sync(2);
      check_status_and_clear();
      pulse_div_sync(4);
      check_status_and_clear();
      pulse_div_sync(1);
      check_status_and_clear();
    end

    // out of phase while rst_dfi_n holds the clk_dfi side in reset
    do
      @(tick_done);
    while (!at_dfi);
    assert_reset(DFI);
    wait_cycles(16);
    pulse_div_sync(2);
    wait_cycles(16);
    release_reset(DFI);
    check_status_and_clear();

    registers_stop = 1;
    stop_traffic();
    readies_on();
    wait_quiet();
    set_encodings(CONTROL_RESET, ENABLE_RESET);
    read_back(pool);
    wait_quiet();
  endtask

  // REGISTERS AND COUNTERS
  task automatic test_registers();
    check_all_registers();

    // read and write
    register_write(REG_CONTROL, 0);
    register_check(REG_CONTROL);
    register_write(REG_CONTROL, 1);
    register_check(REG_CONTROL);
    register_write(REG_ENABLE, 32'hFFFF_FFFF);
    register_check(REG_ENABLE);
    register_write(REG_ENABLE, 0);
    register_check(REG_ENABLE);
    repeat (4) begin
      register_write(REG_ENABLE, random32());
      register_check(REG_ENABLE);
    end
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_ID, random32());
    for (int i = 0; i < COUNTERS; i++)
      register_write(REG_COUNTERS + 16'(4 * i), random32());
    register_write(16'h003C, random32());
    register_write(16'h0100, random32());
    register_write(16'hFFFC, random32());
    check_all_registers();
    set_encodings(CONTROL_RESET, ENABLE_RESET);

    // counters under traffic, read while they move
    make_pool(16);
    rdata_mode = READY_RANDOM;
    fork
      traffic(600, 50);
      while (traffic_running || cycle < 50) begin
        register_check(REG_COUNTERS + 4 * WRITE_PAIRS);
        register_check(REG_COUNTERS + 4 * READ_PAIRS);
        register_check(REG_COUNTERS + 4 * SECOND_FETCHES);
        register_check(REG_COUNTERS + 4 * FORWARDED_READS);
        register_check(REG_COUNTERS + 4 * PLAIN_PAIRS);
      end
    join
    readies_on();
    wait_quiet();
    check_all_registers();

    // COUNTER_CLEAR at rest and under traffic
    register_write(REG_CONTROL, 32'h3);
    check_all_registers();
    for (int k = 0; k <= 6; k++)
      repeat (3)
        enqueue_write(fresh_pair(), make_pair(k));
    traffic(300, 50);
    wait_quiet();
    check_all_registers();
    fork
      traffic(300, 50);
      begin
        wait_cycles(200);
        register_write(REG_CONTROL, 32'h3);
      end
    join
    wait_quiet();
    check_all_registers();
  endtask

  // CAPTURE IN TEST MODE
  // With test_mode high and scan_en low every register takes clk_scan, and the resets go straight from
  // their ports, so a capture edge with a port low clears its domain and one with the port high runs it.
  // The bench runs this before power-on, with clk_scan driven one pulse at a time.
  task automatic capture_pulse(real period, string step);
    #(period / 2.0) clk_scan = 1;
    #(period / 2.0) clk_scan = 0;
    if (!rst_mc_n && (host_req_ready || host_wdata_ready))
      fail($sformatf("capture %s: host_req_ready %b host_wdata_ready %b with rst_mc_n low", step, host_req_ready,
                     host_wdata_ready));
    if (!rst_dfi_n && (sch_dfi_phase || sch_wr_valid || sch_rd_cmd_valid))
      fail($sformatf("capture %s: sch_dfi_phase %b sch_wr_valid %b sch_rd_cmd_valid %b with rst_dfi_n low", step,
                     sch_dfi_phase, sch_wr_valid, sch_rd_cmd_valid));
    if (!rst_cfg_n && (reg_cfg_phase || reg_ack))
      fail($sformatf("capture %s: reg_cfg_phase %b reg_ack %b with rst_cfg_n low", step, reg_cfg_phase, reg_ack));
  endtask

  task automatic capture_resets(real period);
    logic dfi_phase;
    logic cfg_phase;
    #1;
    for (int n = 0; n < 3; n++)
      capture_pulse(period, $sformatf("%0d in reset", n));

    // every domain runs
    rst_mc_n = 1;
    rst_dfi_n = 1;
    rst_cfg_n = 1;
    for (int n = 0; n < 4; n++) begin
      dfi_phase = sch_dfi_phase;
      cfg_phase = reg_cfg_phase;
      capture_pulse(period, $sformatf("%0d after release", n));
      if (sch_dfi_phase === dfi_phase || reg_cfg_phase === cfg_phase)
        fail($sformatf("capture %0d after release: sch_dfi_phase %b and reg_cfg_phase %b did not both toggle", n,
                       sch_dfi_phase, reg_cfg_phase));
    end
    if (!host_req_ready || !host_wdata_ready)
      fail("host readies low after four capture edges with every reset released");

    // Each domain is cleared at the first edge. The third edge also fills the reset synchronizers with
    // the asserted resets, so that power-on starts as from a functional reset.
    rst_mc_n = 0;
    rst_dfi_n = 0;
    rst_cfg_n = 0;
    for (int n = 0; n < 3; n++)
      capture_pulse(period, $sformatf("%0d after assertion", n));

    // back to clk_mc while both clocks are low
    @(negedge clk_mc);
    test_mode = 0;
    @(posedge clk_mc);
    note("capture in test mode checked before power-on");
  endtask

  // RUN
  task automatic finish_run();
    readies_on();
    wait_quiet(30000);
    if (unsettled.num() != 0)
      settle();
    check_all_registers();
    $display("summary: %0d writes, %0d reads, %0d pairs sent (plain %0d, zero %0d, repeat %0d, b8d8 %0d, b2d4 %0d, b4d8 %0d, b8d16 %0d), %0d first fetches, %0d second fetches, %0d returns, %0d cycles",
             writes_accepted, reads_accepted, pairs_sent, encoding_sent[0], encoding_sent[1], encoding_sent[2],
             encoding_sent[3], encoding_sent[4], encoding_sent[5], encoding_sent[6], fetches, second_fetches,
             reads_returned, cycle);
    if (late_orphans != 0)
      note($sformatf("%0d commands of reads dropped by rst_mc_n were sent after the reset from behind the port register",
                     late_orphans));
    note($sformatf("reads passed by reads ready after them: %0d times by half-1 commands and %0d by returns, at most %0d and %0d times one read",
                   passes_total[HALF1_PICK], passes_total[RETURN_PICK], passes_max[HALF1_PICK],
                   passes_max[RETURN_PICK]));
    note($sformatf("%0d half-1 commands checked against the start after the last one", half1_exact));
    if (slow_returns != 0)
      note($sformatf("%0d read returns took longer than 40 ns because of port contention", slow_returns));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    int period_ps;
    real scan_ns = 0.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("scan_ns=%f", scan_ns));
    trace = $test$plusargs("trace");
    random_start = $test$plusargs("random_start");
    random_state = {32'(seed) * 32'h9E37_79B9 + 32'h1, ~32'(seed)};
    idle_state = 32'h2545_F491 ^ 32'(seed);
    for (int i = 0; i < 256; i++)
      tag_busy[i] = 0;
    for (int id = 0; id < 64; id++) begin
      id_state[id] = ID_IDLE;
      id_address[id] = 0;
      id_after_mc_reset[id] = 0;
      id_return_dfi[id] = -1;
      id_reissued[id] = 0;
    end
    for (int k = 0; k < 7; k++)
      encoding_sent[k] = 0;
    clear_ready();
    settings.push_back('{control: CONTROL_RESET, enables: ENABLE_RESET, start: 0, definite: 0});
    round_trip_limit = $rtoi(40.0 / (2.0 * period_ns));
    delay_max = round_trip_limit;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    $display("test %s seed %0d clk_mc %0d ps", test_name, seed, period_ps);
    if (scan_ns > 0.0)
      $display("clk_scan runs at %0.1f ns with test_mode low, after a capture check in test mode", scan_ns);
    test_mode = scan_ns > 0.0;

    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk_mc = 1;
        #((period_ps / 2) / 1000.0) clk_mc = 0;
      end
      // The scan clock is free-running and unrelated to clk_mc. Outside test mode it must change nothing.
      if (scan_ns > 0.0) begin
        wait (!test_mode);
        forever
          #(scan_ns / 2.0) clk_scan = !clk_scan;
      end
      begin
        #0.1;
        check_start_state();
      end
      forever begin
        @(tick_done);
        if (cycle > watchdog_cycles || error_count >= 20) begin
          if (cycle > watchdog_cycles)
            fail("watchdog: run did not end");
          $display("BENCH FAIL (%0d errors)", error_count);
          $finish;
        end
      end
    join_none

    if (test_mode)
      capture_resets(scan_ns);
    running = 1;
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "encodings": test_encodings();
      "collisions": test_collisions();
      "forwarding": test_forwarding();
      "ready": test_ready();
      "reset_mc": test_reset_mc();
      "reset_dfi": test_reset_dfi();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "div_sync": test_div_sync();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end
