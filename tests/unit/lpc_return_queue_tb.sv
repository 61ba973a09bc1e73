// Unit testbench of the return queue at full rate and under random host credit.
`timescale 1ns / 1ps

module lpc_return_queue_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          expand_valid = 1'b0;
  logic [1023:0] expand_pair;
  logic [7:0]    expand_tag;
  logic          room;
  logic          forward_valid = 1'b0;
  logic          forward_ready;
  logic [1023:0] forward_pair;
  logic [7:0]    forward_tag;
  logic          ret_valid;
  logic          ret_ready = 1'b0;
  logic [255:0]  ret_data;
  logic [7:0]    ret_tag;

  lpc_return_queue u_dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .expand_valid (expand_valid),
    .expand_pair  (expand_pair),
    .expand_tag   (expand_tag),
    .room         (room),
    .forward_valid(forward_valid),
    .forward_ready(forward_ready),
    .forward_pair (forward_pair),
    .forward_tag  (forward_tag),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .ret_tag      (ret_tag)
  );

  always #0.4545 clk = ~clk;

  // STIMULUS SETTINGS
  int expand_percent = 0;       // chance of a completion each cycle while room is high
  int expand_period = 0;        // nonzero: one completion every so many cycles
  int forward_percent = 0;
  int ready_percent = 100;

  // PAIR SOURCE
  int unsigned serial = 0;

  function automatic logic [1023:0] make_pair(int unsigned number);
    logic [1023:0] pair;
    for (int word = 0; word < 32; word++) begin
      pair[32 * word +: 32] = {number[15:0], 16'(word)} ^ $urandom();
    end
    return pair;
  endfunction

  // EXPECTED ORDER
  logic [1023:0] expected_pair [$];
  logic [7:0]    expected_tag [$];
  int            flit = 0;
  int            transfers = 0;
  int            errors = 0;
  int            pairs_written = 0;

  // COMPLETIONS IN FLIGHT
  // A completion accepted while room is high reaches the queue six edges later, the longest path
  // through the reassembly and the decompressor.
  localparam int FLIGHT = 6;
  logic          flight_valid [FLIGHT];
  logic [1023:0] flight_pair [FLIGHT];
  logic [7:0]    flight_tag [FLIGHT];
  int            cycle = 0;

  initial begin
    for (int stage = 0; stage < FLIGHT; stage++) begin
      flight_valid[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic accept;
    cycle <= cycle + 1;

    // expected queue order is the order of writes
    if (!rst && expand_valid) begin
      expected_pair.push_back(expand_pair);
      expected_tag.push_back(expand_tag);
      pairs_written++;
    end else if (!rst && forward_valid && forward_ready) begin
      expected_pair.push_back(forward_pair);
      expected_tag.push_back(forward_tag);
      pairs_written++;
    end
    if (!rst && expand_valid && forward_valid && forward_ready) begin
      $error("forward taken in an expand cycle");
      errors++;
    end

    // return stream check
    if (!rst && ret_valid && ret_ready) begin
      if (expected_pair.size() == 0) begin
        $error("flit returned with nothing queued");
        errors++;
      end else begin
        if (ret_data !== expected_pair[0][256 * flit +: 256] || ret_tag !== expected_tag[0]) begin
          $error("pair %0d flit %0d wrong", pairs_written - expected_pair.size(), flit);
          errors++;
        end
        if (flit == 3) begin
          void'(expected_pair.pop_front());
          void'(expected_tag.pop_front());
          flit <= 0;
        end else begin
          flit <= flit + 1;
        end
      end
      transfers++;
    end
    if (expected_pair.size() > 65) begin
      $error("queue holds %0d pairs", expected_pair.size());
      errors++;
    end

    // completions, taken while room is high
    if (expand_period != 0) begin
      accept = !rst && room && (cycle % expand_period == 0);
    end else begin
      accept = !rst && room && ($urandom_range(99) < expand_percent);
    end
    for (int stage = FLIGHT - 1; stage > 0; stage--) begin
      flight_valid[stage] <= flight_valid[stage - 1];
      flight_pair[stage] <= flight_pair[stage - 1];
      flight_tag[stage] <= flight_tag[stage - 1];
    end
    flight_valid[0] <= accept;
    flight_pair[0] <= make_pair(serial);
    flight_tag[0] <= 8'($urandom());
    if (accept) begin
      serial++;
    end
    expand_valid <= rst ? 1'b0 : flight_valid[FLIGHT - 1];
    expand_pair <= flight_pair[FLIGHT - 1];
    expand_tag <= flight_tag[FLIGHT - 1];

    // forwards, held until taken
    if (rst || (forward_valid && forward_ready)) begin
      forward_valid <= 1'b0;
    end
    if (!rst && (!forward_valid || forward_ready) && $urandom_range(99) < forward_percent) begin
      forward_valid <= 1'b1;
      forward_pair <= make_pair(serial + 32'h8000);
      forward_tag <= 8'($urandom());
      serial++;
    end

    ret_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    expand_percent = 0;
    expand_period = 0;
    forward_percent = 0;
    ready_percent = 100;
    run(400);
    if (expected_pair.size() != 0) begin
      $error("%0d pairs left after drain", expected_pair.size());
      errors++;
    end
  endtask

  // SEQUENCE
  int start_transfers;
  int start_writes;

  initial begin
    run(4);
    rst <= 1'b0;
    run(4);

    // full rate from completions, host always ready
    expand_period = 4;
    run(100);
    start_transfers = transfers;
    start_writes = pairs_written;
    run(800);
    $display("full rate, completions: %0d pairs in, %0d flits out in 800 cycles",
             pairs_written - start_writes, transfers - start_transfers);
    if (transfers - start_transfers < 796) begin
      $error("return stream below one flit a cycle");
      errors++;
    end
    drain();

    // full rate from forwards and completions together
    expand_period = 8;
    forward_percent = 30;
    run(100);
    start_transfers = transfers;
    start_writes = pairs_written;
    run(800);
    $display("full rate, mixed: %0d pairs in, %0d flits out in 800 cycles",
             pairs_written - start_writes, transfers - start_transfers);
    if (transfers - start_transfers < 796) begin
      $error("return stream below one flit a cycle");
      errors++;
    end
    drain();

    // random host credit, inputs faster than the host
    expand_percent = 60;
    forward_percent = 40;
    ready_percent = 50;
    run(20000);
    drain();

    // long credit stall fills the queue
    expand_percent = 100;
    forward_percent = 100;
    ready_percent = 0;
    run(600);
    $display("stall: %0d pairs held, room %0b", expected_pair.size(), room);
    if (room || expected_pair.size() < 52) begin
      $error("queue did not fill to its room margin");
      errors++;
    end
    ready_percent = 30;
    run(5000);
    drain();

    // reset in mid traffic
    expand_percent = 50;
    forward_percent = 50;
    ready_percent = 70;
    run(300);
    rst <= 1'b1;
    run(1);
    expected_pair.delete();
    expected_tag.delete();
    flit = 0;
    run(8);
    if (ret_valid || room || forward_ready) begin
      $error("outputs not cleared by reset");
      errors++;
    end
    rst <= 1'b0;
    run(2000);
    drain();

    $display("%0d pairs written, %0d flits returned", pairs_written, transfers);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
