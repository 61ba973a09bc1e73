// Read sequencer with the address match, the half fetches, the scheduler read ports and read completion.
module lpc_read_seq #(
  parameter int ADDRESS_MATCH_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_dfi,
  input  logic        dfi_rst,
  input  logic        dfi_hold,
  input  logic        dfi_edge,
  input  logic        test_enable,

  input  logic        miss_valid,
  output logic        miss_ready,
  input  logic [30:0] miss_addr,
  input  logic [7:0]  miss_tag,

  input  logic [30:0] release_addr,
  output logic        release_conflict,

  output logic        sch_rd_cmd_valid,
  input  logic        sch_rd_cmd_ready,
  output logic [31:0] sch_rd_cmd_addr,
  output logic [5:0]  sch_rd_cmd_id,

  input  logic        sch_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  sch_rd_flag,        // bits 7:4 are zero by the access format
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  sch_rd_id,

  output logic        fill_valid,
  output logic [5:0]  fill_id,
  output logic        fill_half,

  output logic        complete_valid,
  input  logic        complete_ready,
  output logic [5:0]  complete_id,
  output logic [7:0]  complete_tag,
  output logic [3:0]  complete_encoding,

  output logic        event_second_fetch
);

  localparam int DEPTH = ADDRESS_MATCH_DEPTH;
  localparam logic [63:0] ENTRY_MASK = 64'((65'd1 << DEPTH) - 65'd1);

  // CLK_DFI EDGE FLAG
  logic dfi_edge_q;               // first clk_mc cycle of a clk_dfi cycle

  always_ff @(posedge clk) begin
    dfi_edge_q <= dfi_edge;
  end

  // ENTRY STATE VECTORS
  // Ids above the depth have no entry and read as zero.
  logic [DEPTH-1:0] entry_valid_next;
  logic [63:0] entry_half;        // half being fetched
  logic [DEPTH-1:0] entry_issue; // command waits for arbitration
  logic [63:0] entry_loaded;      // command loaded into the port, data not yet back
  logic [63:0] entry_replay;      // loaded before rst_dfi_n, to be issued again
  logic [DEPTH-1:0] entry_done;  // every needed half is in
  logic [DEPTH-1:0] entry_conflict;
  logic [3:0]  entry_encoding [64];
  logic [5:0]  entry_position [64];

  // CLK_DFI REGISTERS READ BY CLK_MC
  logic [63:0] outstanding;
  logic        skid_valid;
  logic [5:0]  skid_id;
  logic        data_valid_q;
  logic [5:0]  data_id_q;
  logic [3:0]  data_flag_q;
  logic        second_accepted_q;

  // ALLOCATION
  // The free id is chosen a cycle ahead, so the miss handshake sees only registers. An id whose
  // outstanding bit is set stays out of use, which keeps the data of a command held through
  // rst_mc_n away from a new read. The same holds for a held command that waits in the skid,
  // whose bit is not yet set, and for data that waits in the read data port register, whose bit
  // is already clear.
  logic             allocate;
  logic [5:0]       allocate_id;
  logic             free_found;
  logic [5:0]       free_index;
  logic [DEPTH-1:0] data_pending;
  logic [DEPTH-1:0] skid_pending;

  assign allocate = miss_valid && miss_ready;
  assign data_pending = data_valid_q ? DEPTH'(64'd1 << data_id_q) : '0;
  assign skid_pending = skid_valid ? DEPTH'(64'd1 << skid_id) : '0;

  lpc_read_seq_arbiter #(
    .WIDTH(DEPTH)
  ) u_free_pick (
    .request(~entry_valid_next & ~outstanding[DEPTH-1:0] & ~data_pending & ~skid_pending),
    .start  (6'd0),
    .found  (free_found),
    .index  (free_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_ready <= 1'b0;
      allocate_id <= 6'd0;
    end else begin
      miss_ready <= free_found;
      allocate_id <= free_index;
    end
  end

  // RETURNED DATA
  logic fill_take;
  logic fill_compressed;

  assign fill_valid = data_valid_q && dfi_edge_q;
  assign fill_id = data_id_q;
  assign fill_half = entry_half[data_id_q];
  assign fill_take = fill_valid && entry_loaded[data_id_q];
  assign fill_compressed = data_flag_q >= 4'd1 && data_flag_q <= 4'd6;

  // COMMAND STAGE
  // The stage holds one picked command, its address on the read port of u_state0, until the port
  // takes it at a clk_dfi edge.
  logic        command_valid;
  logic [5:0]  command_id;
  logic        command_half;
  logic        command_replay;
  logic        command_take;
  logic        take;
  logic        ring_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign command_take = command_valid && !skid_valid && !dfi_hold && !rst && (command_replay || !ring_full);
  assign take = command_take && dfi_edge;

  // LOAD ORDER RING
  // Every first load of a command is recorded here, so that rst_dfi_n can issue the unanswered
  // ones again in their old order. A position is live while its entry still waits for that load.
  logic [5:0] ring_id [64];
  logic [6:0] ring_head;
  logic [6:0] ring_tail;
  logic [6:0] ring_walk;
  logic       replaying;
  logic [6:0] ring_pointer;
  logic [5:0] lookup_id;
  logic       lookup_live;
  logic       lookup_replay;

  assign ring_full = ring_tail[6] != ring_head[6] && ring_tail[5:0] == ring_head[5:0];
  assign ring_pointer = replaying ? ring_walk : ring_head;
  assign lookup_id = ring_id[ring_pointer[5:0]];
  assign lookup_live = ring_pointer != ring_tail && entry_loaded[lookup_id] && entry_position[lookup_id] == ring_pointer[5:0];
  assign lookup_replay = lookup_live && entry_replay[lookup_id];

  always_ff @(posedge clk) begin
    if (take && !command_replay) begin
      ring_id[ring_tail[5:0]] <= command_id;
    end
  end

  // ARBITRATION
  // Replayed commands go first, in ring order. Otherwise second halves win over first halves.
  logic       pick_free;
  logic       pick;
  logic [5:0] pick_id;
  logic       pick_half;
  logic       second_found;
  logic [5:0] second_index;
  logic [5:0] second_start;
  logic       first_found;
  logic [5:0] first_index;
  logic [5:0] first_start;

  lpc_read_seq_arbiter #(
    .WIDTH(DEPTH)
  ) u_second_pick (
    .request(entry_issue & entry_half[DEPTH-1:0]),
    .start  (second_start),
    .found  (second_found),
    .index  (second_index)
  );

  lpc_read_seq_arbiter #(
    .WIDTH(DEPTH)
  ) u_first_pick (
    .request(entry_issue & ~entry_half[DEPTH-1:0]),
    .start  (first_start),
    .found  (first_found),
    .index  (first_index)
  );

  assign pick_free = (!command_valid || take) && !dfi_hold && !rst;
  assign pick = pick_free && (replaying ? lookup_replay : (second_found || first_found));
  assign pick_id = replaying ? lookup_id : (second_found ? second_index : first_index);
  assign pick_half = replaying ? entry_half[lookup_id] : second_found;

  always_ff @(posedge clk) begin
    if (rst || dfi_rst) begin
      command_valid <= 1'b0;
    end else if (pick) begin
      command_valid <= 1'b1;
    end else if (take) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      command_id <= pick_id;
      command_half <= pick_half;
      command_replay <= replaying;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_start <= 6'd0;
      first_start <= 6'd0;
    end else if (pick && !replaying) begin
      if (second_found) begin
        second_start <= second_index + 6'd1;
      end else begin
        first_start <= first_index + 6'd1;
      end
    end
  end

  // RING POINTERS
  // rst_dfi_n restarts the walk at the oldest live position. The walk waits on a position that holds
  // a command to issue again and skips every other one.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_head <= 7'd0;
      ring_tail <= 7'd0;
      ring_walk <= 7'd0;
      replaying <= 1'b0;
    end else begin
      if (take && !command_replay) begin
        ring_tail <= ring_tail + 7'd1;
      end
      if (!replaying && ring_head != ring_tail && !lookup_live) begin
        ring_head <= ring_head + 7'd1;
      end
      if (dfi_rst) begin
        replaying <= 1'b1;
        ring_walk <= ring_head;
      end else if (replaying && !dfi_hold) begin
        if (ring_walk == ring_tail) begin
          replaying <= 1'b0;
        end else if (pick || !lookup_replay) begin
          ring_walk <= ring_walk + 7'd1;
        end
      end
    end
  end

  // COMPLETION
  logic        complete_take;
  logic        complete_free;
  logic [DEPTH-1:0] complete_shown;
  logic        done_found;
  logic [5:0]  done_index;
  logic [5:0]  done_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign complete_take = complete_valid && complete_ready;
  assign complete_free = !complete_valid || complete_take;
  assign complete_shown = complete_valid ? DEPTH'(64'd1 << complete_id) : '0;
  assign complete_tag = state1_data[7:0];

  lpc_read_seq_arbiter #(
    .WIDTH(DEPTH)
  ) u_done_pick (
    .request(entry_done & ~complete_shown),
    .start  (done_start),
    .found  (done_found),
    .index  (done_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
      done_start <= 6'd0;
    end else if (complete_free) begin
      complete_valid <= done_found;
      if (done_found) begin
        done_start <= done_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_free && done_found) begin
      complete_id <= done_index;
      complete_encoding <= entry_encoding[done_index];
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    if (entry < DEPTH) begin : g_used
      logic        allocate_here;
      logic        fill_here;
      logic        pick_here;
      logic        take_here;
      logic        free_here;
      logic        valid_q;
      logic        half_q;
      logic        issue_q;
      logic        picked_q;
      logic        loaded_q;
      logic        replay_q;
      logic        done_q;
      logic [3:0]  encoding_q;
      logic [5:0]  position_q;
      logic        address_clk;
      logic [30:0] address_q;

      assign allocate_here = allocate && allocate_id == 6'(entry);
      assign fill_here = fill_take && data_id_q == 6'(entry);
      assign pick_here = pick && pick_id == 6'(entry);
      assign take_here = take && command_id == 6'(entry);
      assign free_here = complete_take && complete_id == 6'(entry);

      // The data of a fill in the first cycles of rst_dfi_n left the scheduler before its reset, so
      // it wins over the rewind.
      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
          half_q <= 1'b0;
          issue_q <= 1'b0;
          picked_q <= 1'b0;
          loaded_q <= 1'b0;
          replay_q <= 1'b0;
          done_q <= 1'b0;
        end else begin
          if (allocate_here) begin
            valid_q <= 1'b1;
          end else if (free_here) begin
            valid_q <= 1'b0;
          end

          if (allocate_here) begin
            half_q <= 1'b0;
          end else if (fill_here && !half_q && !fill_compressed) begin
            half_q <= 1'b1;
          end

          if (allocate_here || (fill_here && !half_q && !fill_compressed)) begin
            issue_q <= 1'b1;
          end else if (dfi_rst && picked_q && !command_replay) begin
            issue_q <= 1'b1;
          end else if (pick_here && !replaying) begin
            issue_q <= 1'b0;
          end

          if (dfi_rst || take_here) begin
            picked_q <= 1'b0;
          end else if (pick_here) begin
            picked_q <= 1'b1;
          end

          if (take_here) begin
            loaded_q <= 1'b1;
          end else if (fill_here) begin
            loaded_q <= 1'b0;
          end

          if (dfi_rst && loaded_q && !fill_here) begin
            replay_q <= 1'b1;
          end else if (pick_here && replaying) begin
            replay_q <= 1'b0;
          end

          if (fill_here && (half_q || fill_compressed)) begin
            done_q <= 1'b1;
          end else if (free_here) begin
            done_q <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (fill_here && !half_q) begin
          encoding_q <= fill_compressed ? data_flag_q : 4'd0;
        end
        if (take_here && !command_replay) begin
          position_q <= ring_tail[5:0];
        end
      end

      lpc_clock_gate u_address_gate (
        .clk        (clk),
        .enable     (allocate_here),
        .test_enable(test_enable),
        .gated_clk  (address_clk)
      );

      always_ff @(posedge address_clk) begin
        address_q <= miss_addr;
      end

      assign entry_valid_next[entry] = allocate_here || (valid_q && !free_here);
      assign entry_half[entry] = half_q;
      assign entry_issue[entry] = issue_q;
      assign entry_loaded[entry] = loaded_q;
      assign entry_replay[entry] = replay_q;
      assign entry_done[entry] = done_q;
      assign entry_encoding[entry] = encoding_q;
      assign entry_position[entry] = position_q;
      assign entry_conflict[entry] = valid_q && !done_q && address_q == release_addr;
    end else begin : g_absent
      assign entry_half[entry] = 1'b0;
      assign entry_loaded[entry] = 1'b0;
      assign entry_replay[entry] = 1'b0;
      assign entry_encoding[entry] = 4'd0;
      assign entry_position[entry] = 6'd0;
    end
  end

  // A fetch is open from allocation until its last needed half is in.
  assign release_conflict = |entry_conflict;

  // ENTRY STATE MACROS
  // u_state0 holds the pair address, read for every command. u_state1 holds the tag, read for the
  // completion.
  lpc_rf_64x64 u_state0 (
    .clk          (clk),
    .write        (allocate),
    .write_address(allocate_id),
    .write_data   ({33'd0, miss_addr}),
    .read         (pick),
    .read_address (pick_id),
    .read_data    (state0_data)
  );

  lpc_rf_64x64 u_state1 (
    .clk          (clk),
    .write        (allocate),
    .write_address(allocate_id),
    .write_data   ({56'd0, miss_tag}),
    .read         (complete_free && done_found),
    .read_address (done_index),
    .read_data    (state1_data)
  );

  // COMMAND PORT
  // The port register and its skid are clk_dfi registers, and sch_rd_cmd_ready reaches only their
  // load enables. The stage is taken only while the skid is empty, which clk_mc sees a cycle early.
  logic        port_load;
  logic        port_gated_clk;
  logic        skid_gated_clk;
  logic        port_orphan;
  logic        skid_orphan;
  logic [37:0] command_data;
  logic [37:0] port_data;
  logic [37:0] skid_data;

  assign command_data = {state0_data[30:0], command_half, command_id};
  assign port_load = !sch_rd_cmd_valid || sch_rd_cmd_ready;

  lpc_clock_gate u_port_gate (
    .clk        (clk_dfi),
    .enable     (port_load && (skid_valid || command_take)),
    .test_enable(test_enable),
    .gated_clk  (port_gated_clk)
  );

  lpc_clock_gate u_skid_gate (
    .clk        (clk_dfi),
    .enable     (!port_load && command_take),
    .test_enable(test_enable),
    .gated_clk  (skid_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    port_data <= skid_valid ? skid_data : command_data;
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= command_data;
  end

  // A command held through rst_mc_n is marked orphan, so that its acceptance is not reported. The
  // valid drops with dfi_hold, one edge before the clear, so that no command is taken at the
  // clearing edge. The entries issue the dropped commands again.
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      sch_rd_cmd_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_orphan <= 1'b0;
      skid_orphan <= 1'b0;
    end else if (dfi_hold) begin
      sch_rd_cmd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      sch_rd_cmd_valid <= skid_valid || command_take;
      port_orphan <= skid_valid && (skid_orphan || rst);
      skid_valid <= 1'b0;
    end else begin
      port_orphan <= port_orphan || rst;
      if (command_take) begin
        skid_valid <= 1'b1;
        skid_orphan <= 1'b0;
      end else begin
        skid_orphan <= skid_orphan || rst;
      end
    end
  end

  assign sch_rd_cmd_addr = port_data[37:6];
  assign sch_rd_cmd_id = port_data[5:0];
  assign skid_id = skid_data[5:0];

  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      second_accepted_q <= 1'b0;
    end else begin
      second_accepted_q <= sch_rd_cmd_valid && sch_rd_cmd_ready && port_data[6] && !port_orphan && !rst;
    end
  end

  assign event_second_fetch = second_accepted_q && dfi_edge_q;

  // OUTSTANDING IDS
  // A bit is set when its command enters the port register, from the stage or from the skid. The
  // scheduler cannot have seen a command that waits in the skid, so data with its id is dropped.
  logic [63:0] outstanding_set;
  logic [63:0] outstanding_clear;
  logic        data_expected;
  logic        port_enter;
  logic [5:0]  port_enter_id;

  assign port_enter = port_load && (skid_valid || command_take) && !dfi_hold;
  assign port_enter_id = skid_valid ? skid_id : command_id;
  assign outstanding_set = port_enter ? (64'd1 << port_enter_id) & ENTRY_MASK : 64'd0;
  assign data_expected = sch_rd_valid && outstanding[sch_rd_id];
  assign outstanding_clear = data_expected ? 64'd1 << sch_rd_id : 64'd0;

  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      outstanding <= 64'd0;
    end else begin
      outstanding <= (outstanding & ~outstanding_clear) | outstanding_set;
    end
  end

  // READ DATA PORT
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= data_expected;
    end
    data_id_q <= sch_rd_id;
    data_flag_q <= sch_rd_flag[3:0];
  end

endmodule
