// Scan clock mux

module ax_test_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Keep a named kit cell so that the mode constraints can reach its pins
  sg13g2_mux2_2 u_cell (
    .X  (clk_out),
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode)
  );

endmodule
