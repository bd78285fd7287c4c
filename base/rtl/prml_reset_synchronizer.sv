// ============================================================================
// prml_reset_synchronizer.sv : reset synchronizer with scan bypass
// ============================================================================

module prml_reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, release two edges later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
