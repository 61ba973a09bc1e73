// Unit testbench of the read sequencer and the reassembly buffer against a scheduler model.
`timescale 1ns / 1ps

module lpc_read_seq_tb;

  localparam int DEPTH = 48;
  localparam int PAIRS = 12;

  // CLOCKS
  // Both clocks are driven from one process with blocking assignments, so that registers of both
  // domains sample at an edge the values from before it. A clk_dfi cycle can be stretched to three
  // clk_mc periods, as a divider realignment does.
  logic clk = 1'b0;
  logic clk_dfi = 1'b0;
  logic dfi_edge = 1'b1;
  logic stretch_enable = 1'b0;
  int   cycle = 0;
  int   dfi_cycle = 0;
  logic dfi_edge_now = 1'b0;

  initial begin
    forever begin
      #0.5;
      dfi_edge_now = dfi_edge;
      clk = 1'b1;
      clk_dfi = dfi_edge;
      #0.5;
      clk = 1'b0;
    end
  end

  logic edge_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    edge_before <= dfi_edge;
    if (dfi_edge) begin
      dfi_edge <= 1'b0;
    end else begin
      dfi_edge <= !(stretch_enable && edge_before && $urandom_range(9) == 0);
    end
  end

  always @(posedge clk_dfi) begin
    dfi_cycle <= dfi_cycle + 1;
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
  logic          miss_valid = 1'b0;
  logic          miss_ready;
  logic [30:0]   miss_addr = '0;
  logic [7:0]    miss_tag = '0;
  logic [30:0]   release_addr = '0;
  logic          release_conflict;
  logic          sch_rd_cmd_valid;
  logic          sch_rd_cmd_ready = 1'b0;
  logic [31:0]   sch_rd_cmd_addr;
  logic [5:0]    sch_rd_cmd_id;
  logic          sch_rd_valid = 1'b0;
  logic [511:0]  sch_rd_data = '0;
  logic [7:0]    sch_rd_flag = '0;
  logic [5:0]    sch_rd_id = '0;
  logic          fill_valid;
  logic [5:0]    fill_id;
  logic          fill_half;
  logic          complete_valid;
  logic          complete_ready;
  logic [5:0]    complete_id;
  logic [7:0]    complete_tag;
  logic [3:0]    complete_encoding;
  logic          event_second_fetch;
  logic          return_room = 1'b0;
  logic          out_valid;
  logic [1023:0] out_data;
  logic [3:0]    out_encoding;
  logic [7:0]    out_tag;

  lpc_read_seq #(
    .ADDRESS_MATCH_DEPTH(DEPTH)
  ) u_read_seq (
    .clk               (clk),
    .rst               (rst),
    .clk_dfi           (clk_dfi),
    .dfi_rst           (dfi_rst),
    .dfi_hold          (dfi_hold),
    .dfi_edge          (dfi_edge),
    .test_enable       (1'b0),
    .miss_valid        (miss_valid),
    .miss_ready        (miss_ready),
    .miss_addr         (miss_addr),
    .miss_tag          (miss_tag),
    .release_addr      (release_addr),
    .release_conflict  (release_conflict),
    .sch_rd_cmd_valid  (sch_rd_cmd_valid),
    .sch_rd_cmd_ready  (sch_rd_cmd_ready),
    .sch_rd_cmd_addr   (sch_rd_cmd_addr),
    .sch_rd_cmd_id     (sch_rd_cmd_id),
    .sch_rd_valid      (sch_rd_valid),
    .sch_rd_flag       (sch_rd_flag),
    .sch_rd_id         (sch_rd_id),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_half         (fill_half),
    .complete_valid    (complete_valid),
    .complete_ready    (complete_ready),
    .complete_id       (complete_id),
    .complete_tag      (complete_tag),
    .complete_encoding (complete_encoding),
    .event_second_fetch(event_second_fetch)
  );

  lpc_reassembly u_reassembly (
    .clk              (clk),
    .rst              (rst),
    .clk_dfi          (clk_dfi),
    .dfi_rst          (dfi_rst),
    .dfi_edge         (dfi_edge),
    .test_enable      (1'b0),
    .sch_rd_valid     (sch_rd_valid),
    .sch_rd_data      (sch_rd_data),
    .fill_valid       (fill_valid),
    .fill_id          (fill_id),
    .fill_half        (fill_half),
    .complete_valid   (complete_valid),
    .complete_ready   (complete_ready),
    .complete_id      (complete_id),
    .complete_tag     (complete_tag),
    .complete_encoding(complete_encoding),
    .return_room      (return_room),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_encoding     (out_encoding),
    .out_tag          (out_tag)
  );

  // SETTINGS
  int miss_percent = 0;
  int ready_percent = 100;
  int room_percent = 100;
  int latency_least = 4;
  int latency_most = 4;
  int bogus_percent = 0;

  // CHECK COUNTS
  int errors = 0;
  int reads_accepted = 0;
  int reads_returned = 0;
  int commands_accepted = 0;
  int second_accepted = 0;
  int second_events = 0;
  int bogus_sent = 0;
  int second_fetch_worst = 0;
  int reissue_checked = 0;
  int orphan_seconds = 0;
  int rewind_fills = 0;
  int data_overlaps = 0;
  logic id_plain_first [64];

  task automatic fail(string text);
    $error("%s", text);
    errors++;
  endtask

  // PAIR MEMORY
  // Each pair is either compressed (flag 1 to 6 on half 0) or plain (flag 0, or an undefined id
  // that is taken as plain, on half 0, and flag 0 on half 1).
  logic [30:0]  pair_address [PAIRS];
  logic [511:0] pair_half0 [PAIRS];
  logic [511:0] pair_half1 [PAIRS];
  logic [7:0]   pair_flag [PAIRS];

  function automatic logic [511:0] random_half();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int pair_index(logic [30:0] address);
    for (int index = 0; index < PAIRS; index++) begin
      if (pair_address[index] == address) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic pair_compressed(int index);
    return pair_flag[index][3:0] >= 4'd1 && pair_flag[index][3:0] <= 4'd6;
  endfunction

  initial begin
    for (int index = 0; index < PAIRS; index++) begin
      pair_address[index] = 31'($urandom());
      pair_half0[index] = random_half();
      pair_half1[index] = random_half();
      case (index % 4)
        0: pair_flag[index] = 8'd0;
        1: pair_flag[index] = 8'(1 + index % 6);
        2: pair_flag[index] = 8'(7 + index % 9);
        default: pair_flag[index] = 8'(1 + (index / 4) % 6);
      endcase
    end
  end

  // HOST READS
  // A read is open from its miss handshake until the scheduler has returned its last needed half,
  // and in flight until the reassembly hands it on.
  logic [7:0] next_tag = 8'd0;
  logic       tag_busy [256];
  int         tag_pair [256];
  int         pair_open [PAIRS];
  int         pair_flight [PAIRS];
  int         in_flight = 0;

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    for (int index = 0; index < PAIRS; index++) begin
      pair_open[index] = 0;
      pair_flight[index] = 0;
    end
  end

  task automatic clear_reads();
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    for (int index = 0; index < PAIRS; index++) begin
      pair_open[index] = 0;
      pair_flight[index] = 0;
    end
    in_flight = 0;
  endtask

  always @(posedge clk) begin
    int index;

    // release check against the open reads of one pair
    if (!rst) begin
      index = pair_index(release_addr);
      if (!release_conflict && pair_open[index] != 0) begin
        fail($sformatf("release_conflict low with %0d open reads of the pair", pair_open[index]));
      end
      if (release_conflict && pair_flight[index] == 0) begin
        fail("release_conflict high with no read of the pair");
      end
    end
    release_addr <= pair_address[$urandom_range(PAIRS - 1)];

    // miss handshake; an id is allocated only with its outstanding bit clear and no data for it in
    // the read data port register
    if (!rst && miss_valid && !miss_ready && u_read_seq.data_valid_q && u_read_seq.data_id_q == 6'd0 &&
        !u_read_seq.entry_valid_next[0] && u_read_seq.free_index == 6'd0) begin
      data_overlaps++;
    end
    if (!rst && miss_valid && miss_ready) begin
      if (u_read_seq.outstanding[u_read_seq.allocate_id]) begin
        fail($sformatf("id %0d allocated with its outstanding bit set", u_read_seq.allocate_id));
      end
      if (u_read_seq.data_valid_q && u_read_seq.data_id_q == u_read_seq.allocate_id) begin
        fail($sformatf("id %0d allocated while its data is in the read data port register", u_read_seq.allocate_id));
      end
      id_plain_first[u_read_seq.allocate_id] = 1'b0;
      index = pair_index(miss_addr);
      tag_pair[miss_tag] = index;
      pair_open[index]++;
      pair_flight[index]++;
      in_flight++;
      reads_accepted++;
    end

    // next miss, held until taken
    if (rst) begin
      miss_valid <= 1'b0;
    end else if (!miss_valid || miss_ready) begin
      miss_valid <= 1'b0;
      if ($urandom_range(99) < miss_percent && !tag_busy[next_tag]) begin
        index = $urandom_range(PAIRS - 1);
        miss_valid <= 1'b1;
        miss_addr <= pair_address[index];
        miss_tag <= next_tag;
        tag_busy[next_tag] = 1'b1;
        next_tag <= next_tag + 8'd1;
      end
    end

    // reassembly output
    if (!rst && out_valid) begin
      if (!tag_busy[out_tag]) begin
        fail($sformatf("pair returned for tag %0d that has no read", out_tag));
      end else begin
        index = tag_pair[out_tag];
        if (pair_compressed(index)) begin
          if (out_encoding != pair_flag[index][3:0] || out_data[511:0] != pair_half0[index]) begin
            fail($sformatf("compressed pair %0d returned wrong", index));
          end
        end else begin
          if (out_encoding != 4'd0 || out_data != {pair_half1[index], pair_half0[index]}) begin
            fail($sformatf("plain pair %0d returned wrong", index));
          end
        end
        tag_busy[out_tag] = 1'b0;
        pair_flight[index]--;
        in_flight--;
        reads_returned++;
      end
    end

    // An acceptance at the edge that starts rst_mc_n is still reported, in the first reset cycle.
    if (event_second_fetch) begin
      second_events++;
    end
    if (u_read_seq.fill_take && dfi_rst) begin
      rewind_fills++;
    end

    return_room <= $urandom_range(99) < room_percent;

    if (rst) begin
      clear_reads();
    end
  end

  // SCHEDULER MODEL
  // Commands are kept with a due time and answered in any order once due. The model forgets every
  // unanswered command when rst_dfi_n is asserted.
  typedef struct {
    logic [5:0]  id;
    logic [31:0] address;
    int          due;
  } command_t;

  command_t   pending [$];
  logic       id_pending [64];
  int         id_pair [64];
  int         first_seen [64];
  logic [5:0] returned_id;
  logic       returned_pending = 1'b0;
  command_t   reissue [$];
  logic       scheduler_live = 1'b1;
  logic       mc_reset_seen = 1'b0;
  logic       hold_seen = 1'b0;
  logic       drop_valid = 1'b0;
  command_t   drop_command;
  int         return_dfi = 0;
  int         accept_dfi = 0;
  logic       mc_clear_seen = 1'b0;
  logic       second_reportable = 1'b0;
  int         seconds_in_clear = 0;

  initial begin
    for (int id = 0; id < 64; id++) begin
      id_pending[id] = 1'b0;
      id_plain_first[id] = 1'b0;
      first_seen[id] = -1;
    end
  end

  // handshakes, sampled at the clk_dfi edge
  always @(posedge clk_dfi) begin
    command_t command;
    int index;

    // The valid drops at the edge that first sees dfi_hold. A command dropped there without
    // acceptance is issued again after the reset.
    if (hold_seen && sch_rd_cmd_valid) begin
      fail("sch_rd_cmd_valid high after an edge that saw dfi_hold");
    end
    if (dfi_hold && !hold_seen && sch_rd_cmd_valid && !(scheduler_live && sch_rd_cmd_ready)) begin
      drop_valid = 1'b1;
      drop_command.id = sch_rd_cmd_id;
      drop_command.address = sch_rd_cmd_addr;
      drop_command.due = 0;
    end
    hold_seen = dfi_hold;

    // A half 1 acceptance is reported unless clk_mc is cleared at that edge or was cleared at an
    // edge while the command waited.
    if (scheduler_live && sch_rd_cmd_valid && sch_rd_cmd_ready && sch_rd_cmd_addr[0]) begin
      second_reportable = !mc_clear_seen && !rst;
      seconds_in_clear += int'(rst);
    end
    mc_clear_seen = mc_clear_seen || rst;

    if (scheduler_live && sch_rd_cmd_valid && sch_rd_cmd_ready) begin
      accept_dfi = dfi_cycle;
      command.id = sch_rd_cmd_id;
      command.address = sch_rd_cmd_addr;
      command.due = dfi_cycle + $urandom_range(latency_most, latency_least);
      index = pair_index(sch_rd_cmd_addr[31:1]);
      if (int'(sch_rd_cmd_id) >= DEPTH) begin
        fail($sformatf("command with id %0d", sch_rd_cmd_id));
      end
      if (id_pending[sch_rd_cmd_id]) begin
        fail($sformatf("command for id %0d, which is still outstanding at the scheduler", sch_rd_cmd_id));
      end
      if (sch_rd_cmd_addr[0] && !(id_plain_first[sch_rd_cmd_id] && id_pair[sch_rd_cmd_id] == index)) begin
        fail($sformatf("half 1 command for id %0d without a plain half 0 before it", sch_rd_cmd_id));
      end
      if (!sch_rd_cmd_addr[0] && id_plain_first[sch_rd_cmd_id]) begin
        fail($sformatf("half 0 command for id %0d whose plain half 0 has returned", sch_rd_cmd_id));
      end
      if (sch_rd_cmd_addr[0]) begin
        second_accepted++;
      end
      if (reissue.size() != 0) begin
        if (reissue[0].id != command.id || reissue[0].address != command.address) begin
          fail($sformatf("command id %0d address %h issued again out of its old order", command.id, command.address));
        end
        void'(reissue.pop_front());
        reissue_checked++;
      end
      id_pending[sch_rd_cmd_id] = 1'b1;
      pending.push_back(command);
      commands_accepted++;
    end

    if (scheduler_live && returned_pending && sch_rd_valid) begin
      return_dfi = dfi_cycle;
      for (int entry = 0; entry < pending.size(); entry++) begin
        if (pending[entry].id == returned_id) begin
          index = pair_index(pending[entry].address[31:1]);
          if (!pending[entry].address[0]) begin
            id_plain_first[returned_id] = !pair_compressed(index);
            id_pair[returned_id] = index;
            if (pair_compressed(index)) begin
              pair_open[index] = pair_open[index] > 0 ? pair_open[index] - 1 : 0;
            end else begin
              first_seen[returned_id] = dfi_cycle;
            end
          end else begin
            id_plain_first[returned_id] = 1'b0;
            pair_open[index] = pair_open[index] > 0 ? pair_open[index] - 1 : 0;
          end
          pending.delete(entry);
          break;
        end
      end
      id_pending[returned_id] = 1'b0;
    end

    // Commands in the port and its skid at the first clk_dfi edge of rst_mc_n are orphans, and
    // their acceptance must not be reported.
    if (rst && !mc_reset_seen) begin
      orphan_seconds += int'(sch_rd_cmd_valid && sch_rd_cmd_addr[0]);
      orphan_seconds += int'(u_read_seq.skid_valid && u_read_seq.skid_data[6]);
    end
    mc_reset_seen = rst;
  end

  // second-fetch latency, counted from the edge that captured half 0 to the edge that loaded half 1
  always @(posedge clk_dfi) begin
    #0.1;
    if (sch_rd_cmd_valid && sch_rd_cmd_addr[0] && first_seen[sch_rd_cmd_id] >= 0) begin
      if (dfi_cycle - 1 - first_seen[sch_rd_cmd_id] > second_fetch_worst) begin
        second_fetch_worst = dfi_cycle - 1 - first_seen[sch_rd_cmd_id];
      end
      first_seen[sch_rd_cmd_id] = -1;
    end
  end

  // next inputs, driven in the first clk_mc cycle of each clk_dfi cycle
  always @(negedge clk) begin
    int choice;
    int index;
    logic [5:0] bogus;
    if (dfi_edge_now) begin
      sch_rd_valid <= 1'b0;
      returned_pending = 1'b0;
      sch_rd_cmd_ready <= scheduler_live && $urandom_range(99) < ready_percent;
      if (scheduler_live) begin
        choice = -1;
        for (int entry = 0; entry < pending.size(); entry++) begin
          if (pending[entry].due <= dfi_cycle && (choice < 0 || $urandom_range(3) == 0)) begin
            choice = entry;
          end
        end
        if (choice >= 0) begin
          index = pair_index(pending[choice].address[31:1]);
          returned_id = pending[choice].id;
          sch_rd_valid <= 1'b1;
          sch_rd_id <= returned_id;
          if (!pending[choice].address[0]) begin
            sch_rd_data <= pair_half0[index];
            sch_rd_flag <= pair_flag[index];
          end else begin
            sch_rd_data <= pair_half1[index];
            sch_rd_flag <= 8'd0;
          end
          returned_pending = 1'b1;
        end else if (rst_dfi_n && $urandom_range(99) < bogus_percent) begin
          // data for an id with no outstanding command, which must be dropped, often for the one
          // whose command waits in the skid and is not yet seen by the scheduler
          bogus = 6'($urandom_range(63));
          if (u_read_seq.skid_valid && $urandom_range(1) == 0) begin
            bogus = u_read_seq.skid_data[5:0];
          end
          if (!id_pending[bogus] && !(sch_rd_cmd_valid && sch_rd_cmd_id == bogus)) begin
            sch_rd_valid <= 1'b1;
            sch_rd_id <= bogus;
            sch_rd_data <= random_half();
            sch_rd_flag <= 8'd0;
            bogus_sent++;
          end
        end
      end
    end
  end

  // The scheduler takes rst_dfi_n at once and forgets its unanswered commands. The commands that
  // must come again are every unanswered one and the one in the port, in their old order. With
  // late set, the scheduler accepts and answers until the clk_dfi logic is cleared, as the ordering
  // model lets it, which is later than the interface allows. Data returned at that edge must win
  // over the rewind.
  task automatic pulse_dfi_reset(int length, logic late);
    command_t command;
    @(negedge clk);
    rst_dfi_n = 1'b0;
    drop_valid = 1'b0;
    if (late) begin
      for (int wait_edges = 0; wait_edges < 8 && !dfi_rst; wait_edges++) begin
        @(posedge clk_dfi);
        #0.1;
      end
    end else begin
      sch_rd_cmd_ready = 1'b0;
      sch_rd_valid = 1'b0;
      scheduler_live = 1'b0;
      repeat (2) @(posedge clk_dfi);
      #0.1;
    end
    scheduler_live = 1'b0;
    reissue = pending;
    if (sch_rd_cmd_valid) begin
      command.id = sch_rd_cmd_id;
      command.address = sch_rd_cmd_addr;
      command.due = 0;
      reissue.push_back(command);
    end else if (drop_valid) begin
      reissue.push_back(drop_command);
    end
    pending.delete();
    for (int id = 0; id < 64; id++) begin
      id_pending[id] = 1'b0;
    end
    repeat (length) @(posedge clk_dfi);
    if (sch_rd_cmd_valid) begin
      fail("command valid in clk_dfi reset");
    end
    @(negedge clk);
    rst_dfi_n = 1'b1;
    scheduler_live = 1'b1;
  endtask

  task automatic pulse_mc_reset(int length);
    @(negedge clk);
    rst_mc_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_mc_n = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Runs until every read is back, with full credit and a quick scheduler.
  task automatic drain();
    miss_percent = 0;
    ready_percent = 100;
    room_percent = 100;
    latency_least = 2;
    latency_most = 6;
    bogus_percent = 0;
    for (int wait_cycles = 0; wait_cycles < 4000 && (in_flight != 0 || pending.size() != 0); wait_cycles++) begin
      @(posedge clk);
    end
    run(40);
    if (in_flight != 0) begin
      fail($sformatf("%0d reads never returned", in_flight));
    end
    if (reissue.size() != 0) begin
      fail($sformatf("%0d commands never issued again", reissue.size()));
    end
    reissue.delete();
  endtask

  // One read driven straight onto the miss port, held until taken.
  task automatic single_read(int index);
    @(negedge clk);
    miss_addr = pair_address[index];
    miss_tag = next_tag;
    tag_busy[next_tag] = 1'b1;
    next_tag = next_tag + 8'd1;
    miss_valid = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 400 && !(miss_valid && miss_ready); wait_cycles++) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  task automatic wait_accepted(int count_before);
    for (int wait_cycles = 0; wait_cycles < 400 && commands_accepted == count_before; wait_cycles++) begin
      @(posedge clk);
    end
    if (commands_accepted == count_before) begin
      fail("command not accepted");
    end
  endtask

  // Read R1 takes id 0 and its half-0 command waits in the port through rst_mc_n. After the reset
  // the old command is accepted, and read R2 arrives at a chosen clk_mc cycle around the return of
  // the old data.
  task automatic orphan_data_allocation(int offset);
    int accepted_before;
    stretch_enable = 1'b0;
    miss_percent = 0;
    ready_percent = 0;
    latency_least = 6;
    latency_most = 6;
    single_read(0);
    for (int wait_cycles = 0; wait_cycles < 100 && !sch_rd_cmd_valid; wait_cycles++) begin
      @(posedge clk);
    end
    if (sch_rd_cmd_id != 6'd0) begin
      fail($sformatf("first read after an empty state took id %0d", sch_rd_cmd_id));
    end
    pulse_mc_reset(10);
    run(6);
    accepted_before = commands_accepted;
    ready_percent = 100;
    wait_accepted(accepted_before);
    repeat (6 + offset) @(posedge clk);
    single_read(1);
    drain();
  endtask

  // Read R of a plain pair. rst_dfi_n falls in the clk_dfi cycle that begins shift cycles after the
  // edge that returns half 0. Shifts -1 to -3 return the data at the first to third synchronizer
  // edge, from a scheduler whose own reset lags.
  int return_delay = 0;

  task automatic data_then_dfi_reset(int shift);
    int accepted_before;
    int return_edge;
    stretch_enable = 1'b0;
    miss_percent = 0;
    ready_percent = 100;
    latency_least = 6;
    latency_most = 6;
    accepted_before = commands_accepted;
    single_read(0);
    wait_accepted(accepted_before);
    return_edge = accept_dfi + return_delay;
    while (dfi_cycle < return_edge + shift) begin
      @(posedge clk_dfi);
    end
    pulse_dfi_reset(8, 1'b1);
    run(200);
    drain();
  endtask

  // A half-1 command waits in the port while rst_mc_n is asserted, and the scheduler raises its
  // ready a chosen number of clk_mc cycles after the assertion.
  task automatic second_in_mc_reset(int offset);
    int accepted_before;
    int events_held;
    int seconds_held;
    stretch_enable = 1'b0;
    miss_percent = 0;
    ready_percent = 100;
    latency_least = 10;
    latency_most = 10;
    accepted_before = commands_accepted;
    single_read(0);
    wait_accepted(accepted_before);
    ready_percent = 0;
    for (int wait_cycles = 0; wait_cycles < 200 && !(sch_rd_cmd_valid && sch_rd_cmd_addr[0]); wait_cycles++) begin
      @(posedge clk);
    end
    if (!(sch_rd_cmd_valid && sch_rd_cmd_addr[0])) begin
      fail("no half 1 command in the port");
    end
    events_held = second_events;
    seconds_held = second_accepted;
    mc_clear_seen = 1'b0;
    fork
      pulse_mc_reset(10);
      begin
        repeat (offset) @(negedge clk);
        ready_percent = 100;
      end
    join
    run(60);
    if (second_accepted != seconds_held + 1) begin
      fail("half 1 command held through rst_mc_n was not accepted once");
    end else if (second_events != events_held + int'(second_reportable)) begin
      fail($sformatf("half 1 acceptance %0s reported", second_reportable ? "not" : "wrongly"));
    end
    drain();
  endtask

  // SEQUENCE
  int events_before;
  int seconds_before;
  int fills_before;

  initial begin
    run(40);
    rst_mc_n = 1'b1;
    rst_dfi_n = 1'b1;
    run(20);

    // uncontended reads, one at a time, for the second-fetch latency
    miss_percent = 3;
    latency_least = 10;
    latency_most = 10;
    run(3000);
    drain();
    $display("second fetch: %0d clk_dfi edges at most, %0d reads", second_fetch_worst, reads_returned);
    if (second_fetch_worst > 5 || second_fetch_worst == 0) begin
      fail("second-fetch latency out of its budget");
    end

    // heavy traffic with id reuse, random credit and stretched clk_dfi cycles
    stretch_enable = 1'b1;
    miss_percent = 80;
    ready_percent = 60;
    room_percent = 70;
    latency_least = 1;
    latency_most = 30;
    run(20000);
    drain();
    if (second_events != second_accepted) begin
      fail($sformatf("%0d second-fetch events for %0d half 1 commands", second_events, second_accepted));
    end

    // data for ids with no outstanding command, in mid traffic
    miss_percent = 50;
    ready_percent = 70;
    room_percent = 80;
    latency_least = 2;
    latency_most = 20;
    bogus_percent = 60;
    run(10000);
    drain();
    $display("%0d returns with no outstanding command dropped", bogus_sent);
    if (bogus_sent < 100) begin
      fail("too few returns for ids with no outstanding command");
    end

    // rst_dfi_n in mid traffic, commands issued again in their old order
    for (int round = 0; round < 12; round++) begin
      miss_percent = 70;
      ready_percent = 50 + 10 * (round % 4);
      room_percent = 80;
      latency_least = 4;
      latency_most = 40;
      run($urandom_range(300, 50));
      pulse_dfi_reset(8 + round % 4, round % 2 == 1);
      run(200);
      drain();
    end
    $display("%0d commands checked against their old order after rst_dfi_n, %0d fills in rst_dfi_n",
             reissue_checked, rewind_fills);
    if (reissue_checked < 50) begin
      fail("too few commands issued again");
    end

    // rst_mc_n in mid traffic, with commands held in the port
    events_before = second_events;
    seconds_before = second_accepted;
    // Half the rounds hold sch_rd_cmd_ready low until rst_mc_n is over, so that the port and its
    // skid are accepted only by the new clk_mc state.
    orphan_seconds = 0;
    for (int round = 0; round < 24; round++) begin
      miss_percent = 70;
      ready_percent = round % 2 == 0 ? 0 : 60;
      room_percent = 80;
      latency_least = 4;
      latency_most = 40;
      run($urandom_range(300, 50));
      pulse_mc_reset(8 + round % 4);
      run(4);
      ready_percent = 60;
      run(200);
      drain();
    end
    // a half 1 command held in the port through rst_mc_n, then accepted by the new clk_mc state
    for (int round = 0; round < 4; round++) begin
      int accepted_before;
      int events_held;
      int seconds_held;
      int index;
      index = (4 * round) % PAIRS;
      ready_percent = 100;
      latency_least = 10;
      latency_most = 10;
      @(negedge clk);
      miss_addr = pair_address[index];
      miss_tag = next_tag;
      tag_busy[next_tag] = 1'b1;
      next_tag = next_tag + 8'd1;
      miss_valid = 1'b1;
      accepted_before = commands_accepted;
      for (int wait_cycles = 0; wait_cycles < 200 && commands_accepted == accepted_before; wait_cycles++) begin
        @(posedge clk);
      end
      ready_percent = 0;
      for (int wait_cycles = 0; wait_cycles < 200 && !(sch_rd_cmd_valid && sch_rd_cmd_addr[0]); wait_cycles++) begin
        @(posedge clk);
      end
      if (!(sch_rd_cmd_valid && sch_rd_cmd_addr[0])) begin
        fail("no half 1 command in the port");
      end
      events_held = second_events;
      seconds_held = second_accepted;
      pulse_mc_reset(10);
      run(10);
      ready_percent = 100;
      run(100);
      if (second_accepted != seconds_held + 1 || second_events != events_held) begin
        fail("half 1 command held through rst_mc_n was reported or not accepted");
      end
    end
    drain();

    $display("%0d second-fetch events for %0d half 1 commands across clk_mc resets, %0d of them held",
             second_events - events_before, second_accepted - seconds_before, orphan_seconds);
    if (second_events - events_before != second_accepted - seconds_before - orphan_seconds) begin
      fail("second-fetch events do not match the half 1 commands accepted outside rst_mc_n");
    end

    // an id is not allocated while the data of a command held through rst_mc_n is on its way in
    for (int offset = 0; offset < 12; offset++) begin
      orphan_data_allocation(offset);
    end
    $display("%0d cycles with a read waiting while old data for id 0 was in the port register", data_overlaps);
    if (data_overlaps == 0) begin
      fail("no read waited while old data was in the read data port register");
    end

    // half 0 returned just before or inside rst_dfi_n is taken once and never fetched again
    single_read(0);
    drain();
    return_delay = return_dfi - accept_dfi;
    fills_before = rewind_fills;
    for (int shift = -3; shift <= 3; shift++) begin
      data_then_dfi_reset(shift);
    end
    if (rewind_fills == fills_before) begin
      fail("no half 0 reached its entry during rst_dfi_n");
    end

    // a half 1 acceptance at each clk_dfi edge around rst_mc_n
    for (int offset = 0; offset < 18; offset++) begin
      second_in_mc_reset(offset);
    end
    $display("%0d half 1 acceptances at a clk_mc clearing edge", seconds_in_clear);
    if (seconds_in_clear == 0) begin
      fail("no half 1 acceptance at a clk_mc clearing edge");
    end
    stretch_enable = 1'b1;

    // both resets at once
    for (int round = 0; round < 4; round++) begin
      miss_percent = 70;
      ready_percent = 60;
      run($urandom_range(300, 50));
      fork
        pulse_dfi_reset(10, 1'b0);
        pulse_mc_reset(12);
      join
      reissue.delete();
      run(200);
      drain();
    end

    $display("%0d reads accepted, %0d returned, %0d commands accepted", reads_accepted, reads_returned,
             commands_accepted);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
