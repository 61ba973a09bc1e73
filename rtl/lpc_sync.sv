// Three-stage synchronizer of one bit.
module lpc_sync (
  input  logic       clk,
  input  logic       d,
  output logic [2:0] stage_q,   // stage_q[2] is the synchronized output
  output logic       q
);

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], d};
  end

  assign q = stage_q[2];

endmodule
