// Compressed write buffer and the scheduler write port.
module lpc_cwb (
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_dfi,
  input  logic         dfi_rst,
  input  logic         dfi_hold,
  input  logic         dfi_edge,
  input  logic         test_enable,

  input  logic         pack_valid,
  input  logic         pack_plain,
  input  logic [3:0]   pack_encoding,
  input  logic [511:0] pack_data0,
  input  logic [511:0] pack_data1,
  input  logic [30:0]  pack_addr,
  input  logic [5:0]   pack_slot,
  output logic         room,

  output logic         done_valid,
  output logic [5:0]   done_slot,

  output logic         sch_wr_valid,
  input  logic         sch_wr_ready,
  output logic [31:0]  sch_wr_addr,
  output logic [511:0] sch_wr_data,
  output logic [7:0]   sch_wr_flag
);

  localparam int ENTRIES = 64;

  // INPUT REGISTER
  // Pairs arrive at least four cycles apart. The next access to write has a register of its own, so
  // that the bank and port inputs see no select.
  logic         pair_first;           // access 0 still to be written
  logic         pair_second;          // access 1 still to be written
  logic         pair_plain;
  logic [3:0]   pair_encoding;
  logic [30:0]  pair_addr;
  logic [5:0]   pair_slot;
  logic [511:0] pair_access;
  logic [511:0] pair_rest;
  logic         pair_half;
  logic         pair_pending;
  logic [3:0]   pair_flag;
  logic         pair_last;
  logic         pair_take;
  logic         pair_shift;
  logic         write_now;
  logic         pair_clk;
  logic         access_clk;

  assign pair_take = pack_valid && !rst;
  assign pair_shift = write_now && pair_first && pair_second;

  lpc_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (pair_take),
    .test_enable(test_enable),
    .gated_clk  (pair_clk)
  );

  lpc_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (pair_take || pair_shift),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_plain <= pack_plain;
    pair_encoding <= pack_encoding;
    pair_addr <= pack_addr;
    pair_slot <= pack_slot;
    pair_rest <= pack_data1;
  end

  always_ff @(posedge access_clk) begin
    pair_access <= pair_take ? pack_data0 : pair_rest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_first <= 1'b0;
      pair_second <= 1'b0;
      pair_half <= 1'b0;
    end else if (pair_take) begin
      pair_first <= 1'b1;
      pair_second <= pack_plain;
      pair_half <= 1'b0;
    end else if (write_now) begin
      pair_first <= 1'b0;
      pair_second <= pair_second && pair_first;
      pair_half <= 1'b1;
    end
  end

  assign pair_pending = pair_first || pair_second;
  assign pair_flag = pair_plain ? 4'd0 : pair_encoding;
  assign pair_last = pair_half || !pair_plain;

  // POINTERS
  // Rows from the accept pointer on are kept, so that a clk_dfi reset loses nothing.
  logic [6:0] write_pointer;            // next row to write
  logic [6:0] send_pointer;             // next row to offer to the port
  logic [6:0] accept_pointer;           // oldest row not accepted by the scheduler
  logic [6:0] accept_next;
  logic       accept_event;
  logic       feed;

  // Accesses are written in clk_dfi edge cycles. A realigning clk_dfi cycle of three clk_mc periods
  // can leave one access of a plain pair unwritten when the next pair arrives, so that access is then
  // written at once in place of the bank read, and the port skips one edge.
  assign write_now = (dfi_edge || pair_take) && pair_pending && !rst;
  assign accept_next = accept_pointer + 7'(accept_event);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
      send_pointer <= 7'd0;
      accept_pointer <= 7'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (dfi_hold) begin
        send_pointer <= accept_next;
      end else if (feed) begin
        send_pointer <= send_pointer + 7'd1;
      end
      accept_pointer <= accept_next;
    end
  end

  // ENTRY FIELDS
  logic [31:0] entry_addr [ENTRIES];
  logic [3:0]  entry_flag [ENTRIES];
  logic [5:0]  entry_slot [ENTRIES];
  logic        entry_last [ENTRIES];

  for (genvar row = 0; row < ENTRIES; row++) begin : g_entry
    logic        entry_clk;
    logic [31:0] addr_value;
    logic [3:0]  flag_value;
    logic [5:0]  slot_value;
    logic        last_value;

    lpc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write_now && write_pointer[5:0] == 6'(row)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_value <= {pair_addr, pair_half};
      flag_value <= pair_flag;
      slot_value <= pair_slot;
      last_value <= pair_last;
    end

    assign entry_addr[row] = addr_value;
    assign entry_flag[row] = flag_value;
    assign entry_slot[row] = slot_value;
    assign entry_last[row] = last_value;
  end

  // ROOM
  logic [6:0] used;

  assign used = write_pointer - accept_pointer + 7'(pair_first) + 7'(pair_second) + (pack_valid ? 7'd2 : 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= 1'b0;
    end else begin
      room <= used <= 7'(ENTRIES - 16);
    end
  end

  // SEND
  // A row is read one cycle ahead of the clk_dfi edge cycle, so that the port register captures
  // the bank outputs. A row written in the edge cycle goes to the port from the input register.
  logic         skid_valid;
  logic         feed_open;
  logic         read_now;
  logic         read_ready;
  logic         bypass;
  logic         read_clk;
  logic [31:0]  read_addr;
  logic [3:0]   read_flag;
  logic [511:0] bank_data;
  logic [31:0]  feed_addr;
  logic [3:0]   feed_flag;
  logic [511:0] feed_data;

  assign feed_open = !rst && !dfi_hold && !skid_valid;
  assign read_now = !dfi_edge && !write_now && feed_open && send_pointer != write_pointer;
  assign bypass = dfi_edge && feed_open && send_pointer == write_pointer && pair_pending;
  assign feed = (dfi_edge && feed_open && read_ready) || bypass;

  lpc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_now),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= entry_addr[send_pointer[5:0]];
    read_flag <= entry_flag[send_pointer[5:0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_now;
    end
  end

  assign feed_addr = bypass ? {pair_addr, pair_half} : read_addr;
  assign feed_flag = bypass ? pair_flag : read_flag;
  assign feed_data = bypass ? pair_access : bank_data;

  // BANKS
  logic       bank_enable;
  logic [5:0] bank_address;

  assign bank_enable = write_now || read_now;
  assign bank_address = write_now ? write_pointer[5:0] : send_pointer[5:0];

  lpc_sram_64x256 u_bank_lo (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_now),
    .address   (bank_address),
    .write_data(pair_access[255:0]),
    .read_data (bank_data[255:0])
  );

  lpc_sram_64x256 u_bank_hi (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_now),
    .address   (bank_address),
    .write_data(pair_access[511:256]),
    .read_data (bank_data[511:256])
  );

  // ACCEPTANCE
  // The clk_dfi acceptance flag is read once, in the cycle after the clk_dfi edge that set it.
  logic       accepted;
  logic       edge_seen;
  logic       done_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_seen <= 1'b0;
    end else begin
      edge_seen <= dfi_edge;
    end
  end

  assign accept_event = edge_seen && accepted && !rst;
  assign done_take = accept_event && entry_last[accept_pointer[5:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= done_take;
    end
  end

  always_ff @(posedge clk) begin
    if (done_take) begin
      done_slot <= entry_slot[accept_pointer[5:0]];
    end
  end

  // PORT REGISTERS (CLK_DFI)
  // sch_wr_ready goes straight to the load enables of the output and skid registers. These
  // registers take no clk_mc reset, and each access carries an orphan mark from a clk_mc reset on,
  // so that its acceptance is not reported to the new clk_mc state. An acceptance at an edge where
  // clk_mc is cleared is not reported either.
  logic        output_load;
  logic        output_fill;
  logic        skid_fill;
  logic        output_orphan;
  logic        skid_orphan;
  logic        output_clk;
  logic        skid_clk;
  logic [31:0] skid_addr;
  logic [3:0]  skid_flag;
  logic [3:0]  output_flag;
  logic [511:0] skid_data;

  assign output_load = !sch_wr_valid || sch_wr_ready;
  assign output_fill = output_load && (skid_valid || feed);
  assign skid_fill = feed && sch_wr_valid && !sch_wr_ready;

  lpc_clock_gate u_output_gate (
    .clk        (clk_dfi),
    .enable     (output_fill),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  lpc_clock_gate u_skid_gate (
    .clk        (clk_dfi),
    .enable     (skid_fill),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      sch_wr_addr <= skid_addr;
      output_flag <= skid_flag;
      sch_wr_data <= skid_data;
    end else begin
      sch_wr_addr <= feed_addr;
      output_flag <= feed_flag;
      sch_wr_data <= feed_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_addr <= feed_addr;
    skid_flag <= feed_flag;
    skid_data <= feed_data;
  end

  assign sch_wr_flag = {4'd0, output_flag};

  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= sch_wr_valid && sch_wr_ready && !output_orphan && !rst;
    end
  end

  // The valid drops with dfi_hold, one edge before the clear, so that no access is taken at the
  // clearing edge, whose acceptance would be lost. The accesses dropped here are sent again.
  always_ff @(posedge clk_dfi) begin
    if (dfi_rst) begin
      sch_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_orphan <= 1'b0;
      skid_orphan <= 1'b0;
    end else if (dfi_hold) begin
      sch_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        sch_wr_valid <= skid_valid || feed;
        output_orphan <= skid_valid && (skid_orphan || rst);
      end else begin
        output_orphan <= output_orphan || rst;
      end
      if (skid_valid) begin
        skid_valid <= !output_load;
      end else begin
        skid_valid <= skid_fill;
      end
      skid_orphan <= skid_valid && (skid_orphan || rst);
    end
  end

endmodule
