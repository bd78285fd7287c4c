// ============================================================================
// prml_clock_gate.sv : latch-based clock gate wrapper
// ============================================================================

module prml_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Test mode opens the gate so that scan reaches every register
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
