// Shift test of every scan chain of the laid-out netlist.
`timescale 1ns/10ps

module scan_shift_tb;
  localparam real PERIOD = 10.0;
  localparam int SAMPLES = 32;

  logic clk_scan = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lpc dut (
    .clk_mc(1'b0),
    .clk_scan(clk_scan),
    .div_sync(1'b0),
    .rst_mc_n(1'b1),
    .rst_dfi_n(1'b1),
    .rst_cfg_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`include "scan_probes.svh"

  int longest;
  int cycles;
  int step;
  bit stream [CHAINS][];
  logic seen [CHAINS][];
  int port_errors [CHAINS];
  int order_errors [CHAINS];
  int failed;
  int seed;

  // EXPECTED VALUES
  // Every SDFH stores the inverse of its scan input, so the flop at
  // position k holds the bit shifted in k + 1 edges earlier, inverted
  // k + 1 times.
  function automatic bit expected(int chain, int position, int edges);
    return stream[chain][edges - 1 - position] ^ bit'((position + 1) % 2);
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 2 * longest + 8;
    step = (cycles - longest) / SAMPLES > 0 ? (cycles - longest) / SAMPLES : 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      seen[chain] = new[cycles + 1];
      for (int t = 0; t < cycles; t++) stream[chain][t] = 1'($urandom);
    end

    // SHIFT
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][t];
      #(PERIOD / 2) clk_scan = 1'b1;
      #(PERIOD / 2) clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][t + 1] = scan_out[chain];

      // ORDER
      if (t + 1 >= longest && (t + 1 - longest) % step == 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            logic value;
            value = probe[OFFSET[chain] + position];
            if (value !== expected(chain, position, t + 1)) begin
              if (order_errors[chain] < 4)
                $display("scan: chain %0d position %0d (%s) holds %b after %0d edges, expected %b",
                         chain, position, probe_name[OFFSET[chain] + position], value, t + 1,
                         expected(chain, position, t + 1));
              order_errors[chain]++;
            end
          end
        end
      end
    end

    // LENGTH AND PARITY AT THE PORTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int edges = LENGTH[chain]; edges <= cycles; edges++) begin
        if (seen[chain][edges] !== (stream[chain][edges - LENGTH[chain]] ^ bit'(LENGTH[chain] % 2)))
          port_errors[chain]++;
      end
      if (port_errors[chain] != 0) begin
        int measured;
        int parity;
        measured = -1;
        for (int lag = 1; lag <= cycles / 2 && measured < 0; lag++) begin
          for (int inverted = 0; inverted < 2 && measured < 0; inverted++) begin
            int misses;
            misses = 0;
            for (int edges = lag; edges <= cycles; edges++)
              if (seen[chain][edges] !== (stream[chain][edges - lag] ^ bit'(inverted))) misses++;
            if (misses == 0) begin
              measured = lag;
              parity = inverted;
            end
          end
        end
        if (measured < 0)
          $display("scan: chain %0d: scan_out[%0d] follows no shift of scan_in[%0d] (%0d misses for length %0d)",
                   chain, chain, chain, port_errors[chain], LENGTH[chain]);
        else
          $display("scan: chain %0d: %0d flops with %s output between the ports, expected %0d with %s output",
                   chain, measured, parity ? "inverted" : "true", LENGTH[chain],
                   LENGTH[chain] % 2 ? "inverted" : "true");
      end
    end

    // SUMMARY
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %5d flops  %s output  port %s  order %s", chain, LENGTH[chain],
               LENGTH[chain] % 2 ? "inverted" : "true", port_errors[chain] == 0 ? "ok" : "FAIL",
               order_errors[chain] == 0 ? "ok" : $sformatf("FAIL (%0d)", order_errors[chain]));
      if (port_errors[chain] != 0 || order_errors[chain] != 0) failed++;
    end
    $display("scan: %0d flops, %0d shift cycles, %0d order samples, seed %0d", TOTAL, cycles, SAMPLES, seed);
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end
endmodule
