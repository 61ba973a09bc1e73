// Write staging buffer: pair slots, pair directory, forwards to reads and release in acceptance order.
module lpc_staging (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_write,
  input  logic [30:0]   req_addr,
  input  logic [7:0]    req_tag,

  input  logic          flit_valid,
  output logic          flit_ready,
  input  logic [255:0]  flit_data,

  output logic          miss_valid,
  input  logic          miss_ready,
  output logic [30:0]   miss_addr,
  output logic [7:0]    miss_tag,

  output logic [30:0]   release_addr,
  input  logic          release_conflict,

  output logic          stage_valid,
  input  logic          stage_ready,
  output logic [1023:0] stage_pair,
  output logic [30:0]   stage_addr,
  output logic [5:0]    stage_slot,

  input  logic          done_valid,
  input  logic [5:0]    done_slot,

  output logic          forward_valid,
  input  logic          forward_ready,
  output logic [1023:0] forward_pair,
  output logic [7:0]    forward_tag,

  output logic          event_forward
);

  localparam int SLOTS = 64;
  localparam int FORWARD_DEPTH = 4;

  // SLOT STATE
  logic [30:0]      slot_addr [SLOTS];
  logic [SLOTS-1:0] live;               // written and not yet accepted by the scheduler
  logic [SLOTS-1:0] forwardable;        // youngest live slot of its pair
  logic [SLOTS-1:0] full;               // all four flits are in
  logic [2:0]       forward_count [SLOTS];
  logic [SLOTS-1:0] free;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_free
    assign free[slot] = !live[slot] && forward_count[slot] == 3'd0;
  end

  // DIRECTORY LOOKUP
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] hit;
  logic             hit_any;
  logic [5:0]       hit_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match[slot] = live[slot] && slot_addr[slot] == req_addr;
  end

  assign hit = match & forwardable;
  assign hit_any = |hit;

  // At most one slot of a pair is forwardable, so the hit vector is encoded without priority.
  always_comb begin
    hit_slot = 6'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_slot = hit_slot | (hit[slot] ? 6'(slot) : 6'd0);
    end
  end

  // REQUEST ACCEPTANCE
  // A read waits for both a forward entry and the miss register, so that req_ready does not
  // depend on the directory lookup.
  logic       alloc_valid;
  logic [5:0] alloc_slot;
  logic       forward_room;
  logic       read_room;
  logic       write_accept;
  logic       forward_accept;
  logic       miss_accept;

  assign read_room = forward_room && !miss_valid;
  assign req_ready = req_write ? alloc_valid : read_room;
  assign write_accept = req_valid && req_write && alloc_valid;
  assign forward_accept = req_valid && !req_write && read_room && hit_any;
  assign miss_accept = req_valid && !req_write && read_room && !hit_any;

  // SLOT ALLOCATION
  // The next free slot is chosen a cycle ahead and held until a write takes it. It cannot be
  // taken meanwhile, because only live slots take forwards.
  logic [SLOTS-1:0] alloc_select;
  logic [SLOTS-1:0] alloc_held;
  logic [SLOTS-1:0] candidates;
  logic [7:0]       group_any;
  logic [2:0]       group_first [8];
  logic [2:0]       first_group;
  logic [5:0]       first_free;

  assign alloc_held = alloc_valid ? SLOTS'(1) << alloc_slot : '0;
  assign alloc_select = write_accept ? alloc_held : '0;
  assign candidates = free & ~alloc_held;

  for (genvar group = 0; group < 8; group++) begin : g_first_free
    assign group_any[group] = |candidates[8 * group +: 8];

    always_comb begin
      group_first[group] = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (candidates[8 * group + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
  end

  always_comb begin
    first_group = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        first_group = 3'(group);
      end
    end
  end

  assign first_free = {first_group, group_first[first_group]};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
      alloc_slot <= 6'd0;
    end else if (write_accept || !alloc_valid) begin
      alloc_valid <= |group_any;
      alloc_slot <= first_free;
    end
  end

  // SLOT ADDRESSES
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_addr
    logic        addr_clk;
    logic [30:0] value;

    lpc_clock_gate u_addr_gate (
      .clk        (clk),
      .enable     (alloc_select[slot]),
      .test_enable(test_enable),
      .gated_clk  (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      value <= req_addr;
    end

    assign slot_addr[slot] = value;
  end

  // SLOT FLAGS
  logic [SLOTS-1:0] done_select;
  logic [SLOTS-1:0] superseded;
  logic [SLOTS-1:0] filled;
  logic             flit_take;
  logic             flit_last;
  logic [5:0]       flit_slot;

  assign done_select = done_valid ? SLOTS'(1) << done_slot : '0;
  assign superseded = write_accept ? match : '0;
  assign filled = flit_last ? SLOTS'(1) << flit_slot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      forwardable <= '0;
      full <= '0;
    end else begin
      live <= (live | alloc_select) & ~done_select;
      forwardable <= ((forwardable & ~superseded) | alloc_select) & ~done_select;
      full <= (full & ~alloc_select) | filled;
    end
  end

  // FORWARD COUNTS
  logic       forward_fire;
  logic [5:0] forward_head_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_count
    logic increment;
    logic decrement;

    assign increment = forward_accept && hit[slot];
    assign decrement = forward_fire && forward_head_slot == 6'(slot);

    always_ff @(posedge clk) begin
      if (rst) begin
        forward_count[slot] <= 3'd0;
      end else if (increment && !decrement) begin
        forward_count[slot] <= forward_count[slot] + 3'd1;
      end else if (decrement && !increment) begin
        forward_count[slot] <= forward_count[slot] - 3'd1;
      end
    end
  end

  // WRITE ORDER
  logic [5:0] order [SLOTS];            // slots in acceptance order
  logic [6:0] tail;
  logic [6:0] flit_pointer;             // oldest write that lacks flits
  logic [6:0] head;                     // oldest write not yet released

  for (genvar index = 0; index < SLOTS; index++) begin : g_order
    always_ff @(posedge clk) begin
      if (write_accept && tail[5:0] == 6'(index)) begin
        order[index] <= alloc_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 7'd0;
    end else if (write_accept) begin
      tail <= tail + 7'd1;
    end
  end

  // FLITS
  // A flit may go to the write that is accepted in the same cycle, so that a request and its
  // first flit can arrive together.
  logic       flit_pending;
  logic [1:0] flit_index;
  logic [3:0] flit_write;

  assign flit_pending = flit_pointer != tail;
  assign flit_ready = flit_pending || write_accept;
  assign flit_slot = flit_pending ? order[flit_pointer[5:0]] : alloc_slot;
  assign flit_take = flit_valid && flit_ready;
  assign flit_last = flit_take && flit_index == 2'd3;

  for (genvar bank = 0; bank < 4; bank++) begin : g_flit_write
    assign flit_write[bank] = flit_take && flit_index == 2'(bank);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_index <= 2'd0;
      flit_pointer <= 7'd0;
    end else begin
      if (flit_take) begin
        flit_index <= flit_index + 2'd1;
      end
      if (flit_last) begin
        flit_pointer <= flit_pointer + 7'd1;
      end
    end
  end

  // RELEASE HEAD
  // The head slot and its address are loaded in two steps to keep each step to one 64-way select.
  logic slot_loaded;
  logic release_loaded;
  logic slot_load;
  logic release_load;
  logic slot_clk;
  logic release_clk;
  logic stage_handshake;

  assign slot_load = !slot_loaded && head != tail;
  assign release_load = slot_loaded && !release_loaded;

  lpc_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_load),
    .test_enable(test_enable),
    .gated_clk  (slot_clk)
  );

  lpc_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (release_load),
    .test_enable(test_enable),
    .gated_clk  (release_clk)
  );

  always_ff @(posedge slot_clk) begin
    stage_slot <= order[head[5:0]];
  end

  always_ff @(posedge release_clk) begin
    release_addr <= slot_addr[stage_slot];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_loaded <= 1'b0;
      release_loaded <= 1'b0;
      head <= 7'd0;
    end else if (stage_handshake) begin
      slot_loaded <= 1'b0;
      release_loaded <= 1'b0;
      head <= head + 7'd1;
    end else begin
      if (slot_load) begin
        slot_loaded <= 1'b1;
      end
      if (release_load) begin
        release_loaded <= 1'b1;
      end
    end
  end

  assign stage_addr = release_addr;

  // RELEASE CHECK
  // A read that missed is checked here while it waits in the miss register. The two load steps
  // and this register keep handshakes four cycles apart, which the write buffer relies on.
  logic local_conflict;
  logic clear;

  assign local_conflict = miss_valid && miss_addr == release_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= release_loaded && !stage_handshake && !release_conflict && !local_conflict;
    end
  end

  // RELEASE COLLECTION
  // A bank holds its read data until the handshake. Flit 3 of the head is taken from the flit
  // port in the cycle it is written, so a streamed pair does not wait for bank 3.
  logic         head_complete;
  logic         head_last_flit;
  logic         armed;
  logic [3:0]   got;
  logic         bypass_valid;
  logic [255:0] bypass_data;
  logic         bypass_clk;
  logic [3:0]   stage_read;
  logic [3:0]   forward_read;
  logic         stage_have;
  logic         stage_open;
  logic [255:0] bank_data [4];

  assign head_complete = release_loaded && head != flit_pointer;
  assign head_last_flit = release_loaded && flit_write[3] && flit_pointer == head;
  assign armed = head_complete || head_last_flit;

  for (genvar bank = 0; bank < 3; bank++) begin : g_stage_read
    assign stage_read[bank] = armed && !got[bank] && !flit_write[bank];
  end

  assign stage_read[3] = armed && !got[3] && !bypass_valid && !flit_write[3];

  lpc_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (head_last_flit),
    .test_enable(test_enable),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= flit_data;
  end

  always_ff @(posedge clk) begin
    if (rst || stage_handshake) begin
      got <= 4'd0;
      bypass_valid <= 1'b0;
    end else begin
      got <= (got | stage_read) & ~forward_read;
      if (head_last_flit) begin
        bypass_valid <= 1'b1;
      end
    end
  end

  // stage_valid is raised only with stage_ready, so it never has to be held. A forward may then
  // take a bank from a waiting release without breaking the handshake rules.
  assign stage_have = &got[2:0] && (got[3] || bypass_valid);
  assign stage_open = stage_ready && clear;
  assign stage_valid = stage_open && stage_have;
  assign stage_handshake = stage_valid;

  assign stage_pair[255:0] = bank_data[0];
  assign stage_pair[511:256] = bank_data[1];
  assign stage_pair[767:512] = bank_data[2];
  assign stage_pair[1023:768] = bypass_valid ? bypass_data : bank_data[3];

  // FORWARD QUEUE
  logic [5:0] forward_queue_slot [FORWARD_DEPTH];
  logic [7:0] forward_queue_tag [FORWARD_DEPTH];
  logic [1:0] forward_read_pointer;
  logic [1:0] forward_write_pointer;
  logic [2:0] forward_queue_count;

  assign forward_room = forward_queue_count != 3'(FORWARD_DEPTH);
  assign forward_head_slot = forward_queue_slot[forward_read_pointer];

  for (genvar index = 0; index < FORWARD_DEPTH; index++) begin : g_forward_queue
    always_ff @(posedge clk) begin
      if (forward_accept && forward_write_pointer == 2'(index)) begin
        forward_queue_slot[index] <= hit_slot;
        forward_queue_tag[index] <= req_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_read_pointer <= 2'd0;
      forward_write_pointer <= 2'd0;
      forward_queue_count <= 3'd0;
    end else begin
      if (forward_fire) begin
        forward_read_pointer <= forward_read_pointer + 2'd1;
      end
      if (forward_accept) begin
        forward_write_pointer <= forward_write_pointer + 2'd1;
      end
      forward_queue_count <= forward_queue_count + 3'(forward_accept) - 3'(forward_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_forward <= 1'b0;
    end else begin
      event_forward <= forward_accept;
    end
  end

  // FORWARD COLLECTION
  // The forward count drops once the last bank is registered, since the slot is then no longer
  // needed.
  logic       forward_armed;
  logic [3:0] forward_got;
  logic [3:0] forward_capture;
  logic [3:0] bank_open;

  assign forward_armed = forward_queue_count != 3'd0 && full[forward_head_slot] && !forward_valid;
  assign forward_fire = &forward_got && |forward_capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_forward_read
    logic         data_clk;
    logic [255:0] value;

    assign bank_open[bank] = !flit_write[bank] && !stage_read[bank] && (!got[bank] || !stage_open);
    assign forward_read[bank] = forward_armed && !forward_got[bank] && bank_open[bank];

    lpc_clock_gate u_forward_gate (
      .clk        (clk),
      .enable     (forward_capture[bank]),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= bank_data[bank];
    end

    assign forward_pair[256 * bank +: 256] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_got <= 4'd0;
      forward_capture <= 4'd0;
      forward_valid <= 1'b0;
    end else begin
      forward_capture <= forward_read;
      if (forward_fire) begin
        forward_got <= 4'd0;
        forward_valid <= 1'b1;
      end else begin
        forward_got <= forward_got | forward_read;
        if (forward_ready) begin
          forward_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_fire) begin
      forward_tag <= forward_queue_tag[forward_read_pointer];
    end
  end

  // MISS REGISTER
  logic miss_clk;

  lpc_clock_gate u_miss_gate (
    .clk        (clk),
    .enable     (miss_accept),
    .test_enable(test_enable),
    .gated_clk  (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_addr <= req_addr;
    miss_tag <= req_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else if (miss_accept) begin
      miss_valid <= 1'b1;
    end else if (miss_ready) begin
      miss_valid <= 1'b0;
    end
  end

  // BANKS
  logic [3:0] bank_enable;
  logic [5:0] bank_address [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_port
    assign bank_enable[bank] = flit_write[bank] || stage_read[bank] || forward_read[bank];
    assign bank_address[bank] = flit_write[bank] ? flit_slot : stage_read[bank] ? stage_slot : forward_head_slot;
  end

  lpc_sram_64x256 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (flit_write[0]),
    .address   (bank_address[0]),
    .write_data(flit_data),
    .read_data (bank_data[0])
  );

  lpc_sram_64x256 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (flit_write[1]),
    .address   (bank_address[1]),
    .write_data(flit_data),
    .read_data (bank_data[1])
  );

  lpc_sram_64x256 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable[2]),
    .write     (flit_write[2]),
    .address   (bank_address[2]),
    .write_data(flit_data),
    .read_data (bank_data[2])
  );

  lpc_sram_64x256 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable[3]),
    .write     (flit_write[3]),
    .address   (bank_address[3]),
    .write_data(flit_data),
    .read_data (bank_data[3])
  );

endmodule
