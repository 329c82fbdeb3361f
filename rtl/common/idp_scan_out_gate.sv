// Scan output gate that holds a chip scan output at 0 outside test mode.
module idp_scan_out_gate (
  input  logic chain,       // last flip-flop of the chain
  input  logic test_mode,
  output logic scan_out
);

  AND2x2_ASAP7_75t_R u_and (
    .A (chain),
    .B (test_mode),
    .Y (scan_out)
  );

endmodule
