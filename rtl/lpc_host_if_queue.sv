// Port register and short queue behind one host input channel.
module lpc_host_if_queue #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             hold,
  input  logic             test_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  // PORT REGISTER
  logic             take;
  logic             port_clk;
  logic             port_valid;
  logic [WIDTH-1:0] port_data;

  assign take = in_valid && in_ready;

  lpc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  // QUEUE
  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    queue_empty;
  logic                    pop;
  logic                    push;
  logic                    pop_queue;

  assign queue_empty = count == '0;
  assign out_valid = port_valid || !queue_empty;
  assign out_data = queue_empty ? port_data : entry[read_pointer];
  assign pop = out_valid && out_ready;
  assign push = port_valid && !(queue_empty && pop);
  assign pop_queue = pop && !queue_empty;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    lpc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(index)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= port_data;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop_queue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_queue);
    end
  end

  // READY
  // The ready is registered, so it leaves room for the port register and one transfer in flight.
  logic [COUNT_BITS:0] used;

  assign used = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(port_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && used <= (COUNT_BITS + 1)'(DEPTH - 2);
    end
  end

endmodule
