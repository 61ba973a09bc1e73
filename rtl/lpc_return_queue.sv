// Return queue of decompressed and forwarded pairs, streamed to the host port one flit a cycle.
module lpc_return_queue (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          expand_valid,     // no ready, room reserves the space
  input  logic [1023:0] expand_pair,
  input  logic [7:0]    expand_tag,
  output logic          room,

  input  logic          forward_valid,
  output logic          forward_ready,
  input  logic [1023:0] forward_pair,
  input  logic [7:0]    forward_tag,

  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [255:0]  ret_data,
  output logic [7:0]    ret_tag
);

  localparam int ROOM_PAIRS = 12;

  // PAIR WRITE
  // A pair is written into all four banks at once, and every bank read waits in that cycle. Each bank
  // then runs as its own queue of one flit a pair, so reads catch up in the cycles between writes.
  // A forward is not taken right after another write, so that at most two write cycles come in a row
  // while completions arrive every other cycle, which the banks absorb without a gap in the return.
  logic       write_pair;
  logic       write_pair_q;
  logic [6:0] write_pointer;
  logic       forward_take;

  assign forward_ready = room && !write_pair_q && !expand_valid;
  assign forward_take = forward_valid && forward_ready;
  assign write_pair = expand_valid || forward_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair_q <= 1'b0;
      write_pointer <= 7'd0;
    end else begin
      write_pair_q <= write_pair;
      if (write_pair) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // TAGS
  logic [7:0] tag_memory [64];

  always_ff @(posedge clk) begin
    if (write_pair) begin
      tag_memory[write_pointer[5:0]] <= expand_valid ? expand_tag : forward_tag;
    end
  end

  // BANKS
  // The read data of a bank holds its last flit until the next read of that bank, so it serves as the
  // bank's output register. A bank is read again only after that flit has moved on.
  logic [6:0]   read_pointer [4];
  logic [3:0]   bank_read;
  logic [3:0]   bank_full;
  logic [3:0]   bank_take;
  logic [255:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [255:0] write_data;
    logic [5:0]   address;

    assign bank_read[bank] = !write_pair && !bank_full[bank] && read_pointer[bank] != write_pointer;
    assign write_data = expand_valid ? expand_pair[256 * bank +: 256] : forward_pair[256 * bank +: 256];
    assign address = write_pair ? write_pointer[5:0] : read_pointer[bank][5:0];

    lpc_sram_64x256 u_bank (
      .clk       (clk),
      .enable    (write_pair || bank_read[bank]),
      .write     (write_pair),
      .address   (address),
      .write_data(write_data),
      .read_data (bank_data[bank])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer[bank] <= 7'd0;
        bank_full[bank] <= 1'b0;
      end else begin
        if (bank_read[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 7'd1;
        end
        if (bank_read[bank]) begin
          bank_full[bank] <= 1'b1;
        end else if (bank_take[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  // FLIT ORDER
  // Flits leave the banks in queue order, flit 0 to 3 of the head pair. Even flits go to the even slot and
  // odd flits to the odd one, so each slot takes a two-input mux behind the macros.
  logic [1:0] take_flit;
  logic [6:0] head_pointer;
  logic       take;
  logic [1:0] slot_valid;

  assign take = bank_full[take_flit] && !slot_valid[take_flit[0]];

  for (genvar bank = 0; bank < 4; bank++) begin : g_take
    assign bank_take[bank] = take && take_flit == 2'(bank);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take_flit <= 2'd0;
      head_pointer <= 7'd0;
    end else if (take) begin
      take_flit <= take_flit + 2'd1;
      if (take_flit == 2'd3) begin
        head_pointer <= head_pointer + 7'd1;
      end
    end
  end

  // OUTPUT SLOTS
  logic [1:0]   slot_load;
  logic [255:0] slot_data [2];
  logic [7:0]   slot_tag [2];
  logic         ret_parity;
  logic         ret_take;

  assign ret_valid = slot_valid[ret_parity];
  assign ret_data = slot_data[ret_parity];
  assign ret_tag = slot_tag[ret_parity];
  assign ret_take = ret_valid && ret_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         gated_clk;
    logic [255:0] data_q;
    logic [7:0]   tag_q;

    assign slot_load[slot] = take && take_flit[0] == 1'(slot);

    lpc_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load[slot]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= take_flit[1] ? bank_data[slot + 2] : bank_data[slot];
      tag_q <= tag_memory[head_pointer[5:0]];
    end

    assign slot_data[slot] = data_q;
    assign slot_tag[slot] = tag_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[slot] <= 1'b0;
      end else if (slot_load[slot]) begin
        slot_valid[slot] <= 1'b1;
      end else if (ret_take && ret_parity == 1'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_parity <= 1'b0;
    end else if (ret_take) begin
      ret_parity <= ~ret_parity;
    end
  end

  // ROOM
  // A pair is counted until its flit 3 has left bank 3, so its row and tag are never reused early.
  logic [6:0] used_next;

  assign used_next = (write_pointer + 7'(write_pair)) - (head_pointer + 7'(take && take_flit == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= (used_next <= 7'(64 - ROOM_PAIRS));
    end
  end

endmodule
