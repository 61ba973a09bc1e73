// Unit testbench of the host ports: order, stalls on both sides of each channel, and the reset window.
module lpc_host_if_tb;

  logic clk = 1'b0;
  logic rst_mc_n = 1'b0;
  logic [2:0] mc_stage;
  logic mc_sync_n;
  logic rst;
  logic hold;

  always #5 clk = !clk;

  lpc_sync u_sync_mc (
    .clk    (clk),
    .d      (rst_mc_n),
    .stage_q(mc_stage),
    .q      (mc_sync_n)
  );

  assign rst = !mc_sync_n;
  assign hold = !(&mc_stage);

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic         host_req_write = 1'b0;
  logic [30:0]  host_req_addr = '0;
  logic [7:0]   host_req_tag = '0;
  logic         host_wdata_valid = 1'b0;
  logic         host_wdata_ready;
  logic [255:0] host_wdata = '0;
  logic         host_rdata_valid;
  logic         host_rdata_ready = 1'b0;
  logic [255:0] host_rdata;
  logic [7:0]   host_rdata_tag;
  logic         req_valid;
  logic         req_ready = 1'b0;
  logic         req_write;
  logic [30:0]  req_addr;
  logic [7:0]   req_tag;
  logic         flit_valid;
  logic         flit_ready = 1'b0;
  logic [255:0] flit_data;
  logic         ret_valid = 1'b0;
  logic         ret_ready;
  logic [255:0] ret_data = '0;
  logic [7:0]   ret_tag = '0;
  logic         event_write;
  logic         event_read;

  lpc_host_if u_dut (
    .clk             (clk),
    .rst             (rst),
    .hold            (hold),
    .test_enable     (1'b0),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_tag    (host_req_tag),
    .host_wdata_valid(host_wdata_valid),
    .host_wdata_ready(host_wdata_ready),
    .host_wdata      (host_wdata),
    .host_rdata_valid(host_rdata_valid),
    .host_rdata_ready(host_rdata_ready),
    .host_rdata      (host_rdata),
    .host_rdata_tag  (host_rdata_tag),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .flit_valid      (flit_valid),
    .flit_ready      (flit_ready),
    .flit_data       (flit_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_data        (ret_data),
    .ret_tag         (ret_tag),
    .event_write     (event_write),
    .event_read      (event_read)
  );

  // KNOBS
  int host_percent = 100;
  int inner_percent = 100;
  int return_percent = 100;
  int credit_percent = 100;
  int credit_pattern = 0;            // 0 random, 1 alternating, 2 one cycle low in four
  int errors = 0;
  int cycle = 0;

  // SOURCES AND SINKS
  // Each stream carries a running number, so that a lost or repeated transfer shows at once.
  int request_sent = 0;
  int request_seen = 0;
  int flit_sent = 0;
  int flit_seen = 0;
  int return_sent = 0;
  int return_seen = 0;
  int writes_sent = 0;
  int write_events = 0;
  int read_events = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      host_req_valid <= 1'b0;
      host_wdata_valid <= 1'b0;
      ret_valid <= 1'b0;
      request_sent = 0;
      request_seen = 0;
      flit_sent = 0;
      flit_seen = 0;
      return_sent = 0;
      return_seen = 0;
      writes_sent = 0;
      write_events = 0;
      read_events = 0;
    end else begin
      if (host_req_valid && host_req_ready) begin
        request_sent++;
        writes_sent += host_req_write ? 1 : 0;
      end
      if (!host_req_valid || host_req_ready) begin
        host_req_valid <= $urandom_range(99) < host_percent;
        host_req_write <= request_sent[0];
        host_req_addr <= 31'(request_sent * 3);
        host_req_tag <= 8'(request_sent);
      end

      if (host_wdata_valid && host_wdata_ready) begin
        flit_sent++;
      end
      if (!host_wdata_valid || host_wdata_ready) begin
        host_wdata_valid <= $urandom_range(99) < host_percent;
        host_wdata <= {8{32'(flit_sent)}};
      end

      if (req_valid && req_ready) begin
        if (req_addr != 31'(request_seen * 3) || req_tag != 8'(request_seen) || req_write != request_seen[0]) begin
          $error("request %0d arrived as address %h tag %h", request_seen, req_addr, req_tag);
          errors++;
        end
        request_seen++;
      end

      if (flit_valid && flit_ready) begin
        if (flit_data != {8{32'(flit_seen)}}) begin
          $error("flit %0d arrived as %h", flit_seen, flit_data[31:0]);
          errors++;
        end
        flit_seen++;
      end

      if (ret_valid && ret_ready) begin
        return_sent++;
      end
      if (!ret_valid || ret_ready) begin
        ret_valid <= $urandom_range(99) < return_percent;
        ret_data <= {8{32'(return_sent)}};
        ret_tag <= 8'(return_sent);
      end

      if (host_rdata_valid && host_rdata_ready) begin
        if (host_rdata != {8{32'(return_seen)}} || host_rdata_tag != 8'(return_seen)) begin
          $error("return flit %0d arrived as %h", return_seen, host_rdata[31:0]);
          errors++;
        end
        return_seen++;
      end

      write_events += event_write ? 1 : 0;
      read_events += event_read ? 1 : 0;
    end

    req_ready <= $urandom_range(99) < inner_percent;
    flit_ready <= $urandom_range(99) < inner_percent;
    if (credit_pattern == 1) begin
      host_rdata_ready <= cycle % 2 == 0;
    end else if (credit_pattern == 2) begin
      host_rdata_ready <= cycle % 4 != 0;
    end else begin
      host_rdata_ready <= $urandom_range(99) < credit_percent;
    end
  end

  // RESET WINDOW
  // The readies are low in every cycle of the reset and in the cycle before and after it.
  logic hold_before = 1'b0;

  always @(posedge clk) begin
    if ((rst || hold_before) && (host_req_ready || host_wdata_ready) && cycle > 10) begin
      $error("host ready high in the reset window");
      errors++;
    end
    hold_before <= hold;
  end

  // HOST RETURN HOLD
  logic         return_held = 1'b0;
  logic [263:0] return_last;

  always @(posedge clk) begin
    if (return_held && (!host_rdata_valid || {host_rdata_tag, host_rdata} != return_last)) begin
      $error("return flit dropped or changed while the credit was low");
      errors++;
    end
    return_held <= host_rdata_valid && !host_rdata_ready && !rst;
    return_last <= {host_rdata_tag, host_rdata};
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_counts(string phase);
    if (request_seen != request_sent || flit_seen != flit_sent || return_seen != return_sent) begin
      $error("%s: %0d of %0d requests, %0d of %0d flits, %0d of %0d return flits", phase, request_seen,
             request_sent, flit_seen, flit_sent, return_seen, return_sent);
      errors++;
    end
    if (write_events != writes_sent || read_events != request_sent - writes_sent) begin
      $error("%s: %0d write and %0d read events for %0d requests", phase, write_events, read_events,
             request_sent);
      errors++;
    end
  endtask

  task automatic quiesce();
    host_percent = 0;
    return_percent = 0;
    inner_percent = 100;
    credit_pattern = 0;
    credit_percent = 100;
    run(40);
  endtask

  initial begin
    run(12);
    rst_mc_n = 1'b1;
    run(10);

    // full rate on every channel
    run(500);

    // stalls inside and credit patterns at the host
    inner_percent = 60;
    return_percent = 60;
    host_percent = 80;
    for (int pattern = 0; pattern < 3; pattern++) begin
      credit_pattern = pattern;
      credit_percent = 50;
      run(800);
    end
    credit_pattern = 0;
    credit_percent = 0;
    run(200);
    quiesce();
    check_counts("traffic");

    // reset in mid traffic, then traffic from the first cycle after it
    host_percent = 100;
    return_percent = 100;
    inner_percent = 70;
    credit_percent = 70;
    run(300);
    rst_mc_n = 1'b0;
    run(10);
    if (req_valid || flit_valid || host_rdata_valid || ret_ready) begin
      $error("valid or ready outputs not cleared by reset");
      errors++;
    end
    rst_mc_n = 1'b1;
    run(600);
    quiesce();
    check_counts("after reset");

    $display("%0d requests, %0d flits, %0d return flits after the reset", request_sent, flit_sent, return_sent);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
