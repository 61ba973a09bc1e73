// Round-robin pick of one request, searching upward from a start index and then from zero.
module lpc_read_seq_arbiter #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] request,
  input  logic [5:0]       start,
  output logic             found,
  output logic [5:0]       index
);

  function automatic logic [5:0] lowest(input logic [WIDTH-1:0] bits);
    logic [5:0] result;
    result = 6'd0;
    for (int bit_index = WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        result = 6'(bit_index);
      end
    end
    return result;
  endfunction

  logic [WIDTH-1:0] upper;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_upper
    assign upper[bit_index] = request[bit_index] && 6'(bit_index) >= start;
  end

  assign found = |request;
  assign index = |upper ? lowest(upper) : lowest(request);

endmodule
