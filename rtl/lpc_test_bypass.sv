// Static two-input mux of kit cells that bypasses a functional signal in test mode.
module lpc_test_bypass (
  input  logic functional,
  input  logic test,
  input  logic test_mode,   // 1 takes test
  output logic out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_SL u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_ao (
    .A1 (functional),
    .A2 (test_mode_n),
    .B1 (test),
    .B2 (test_mode),
    .Y  (out)
  );

endmodule
