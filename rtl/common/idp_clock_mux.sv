// Clock select for test mode, built from kit cells so that case analysis on the select stops the other clock.
module idp_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;
  logic func_gated;
  logic test_gated;

  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (func_mode)
  );

  AND2x2_ASAP7_75t_R u_func (
    .A (func_clk),
    .B (func_mode),
    .Y (func_gated)
  );

  AND2x2_ASAP7_75t_R u_test (
    .A (test_clk),
    .B (test_mode),
    .Y (test_gated)
  );

  OR2x2_ASAP7_75t_R u_join (
    .A (func_gated),
    .B (test_gated),
    .Y (clk_out)
  );

endmodule
