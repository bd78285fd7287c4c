// ============================================================================
// prml_synchronizer.sv : two-flop level synchronizer
// ============================================================================

module prml_synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_level,
  output logic [WIDTH-1:0] sync_level
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1     <= '0;
      sync_level <= '0;
    end else begin
      stage1     <= async_level;
      sync_level <= stage1;
    end
  end

endmodule
