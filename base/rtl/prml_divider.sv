// ============================================================================
// prml_divider.sv : pipelined level divider, one level a cycle
// ============================================================================

module prml_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_negative,
  input  logic [21:0] in_magnitude,
  input  logic [13:0] in_divisor,
  output logic        out_valid,
  output logic [9:0]  out_level
);

  // Restoring division of 4 * magnitude by the divisor. The first stage only
  // tests for a quotient of 512 or more, eight stages find quotient bits 8 to
  // 1, and bit 0 is found in front of the level register of the sweep.
  localparam int STAGES = 9;

  logic        stage_valid     [STAGES];
  logic        stage_negative  [STAGES];
  logic        stage_overflow  [STAGES];
  logic [13:0] stage_divisor   [STAGES];
  logic [13:0] stage_remainder [STAGES];
  logic [6:0]  stage_dividend  [STAGES];
  logic [7:0]  stage_quotient  [STAGES];

  logic [14:0] overflow_head;

  logic [14:0] trial       [STAGES];
  logic [15:0] difference  [STAGES];
  logic        take        [STAGES];

  logic [9:0]  level_even;
  logic [9:0]  level_even_negated;
  logic [9:0]  level_positive;
  logic [9:0]  level_negative;

  // --------------------------------------------------------------------------
  // Overflow test
  // --------------------------------------------------------------------------

  // 4M >= 512D exactly when M[21:7] >= D
  assign overflow_head = in_magnitude[21:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[0]     <= 1'b0;
      stage_negative[0]  <= 1'b0;
      stage_overflow[0]  <= 1'b0;
      stage_divisor[0]   <= '0;
      stage_remainder[0] <= '0;
      stage_dividend[0]  <= '0;
      stage_quotient[0]  <= '0;
    end else begin
      stage_valid[0]     <= in_valid;
      stage_negative[0]  <= in_negative;
      stage_overflow[0]  <= overflow_head >= {1'b0, in_divisor};
      stage_divisor[0]   <= in_divisor;
      stage_remainder[0] <= overflow_head[13:0];
      stage_dividend[0]  <= in_magnitude[6:0];
      stage_quotient[0]  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Quotient bits
  // --------------------------------------------------------------------------

  // Trial remainder is below twice the divisor, so 15 bits hold it
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      trial[k]      = {stage_remainder[k], stage_dividend[k][6]};
      difference[k] = {1'b0, trial[k]} - {2'b00, stage_divisor[k]};
      take[k]       = !difference[k][15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k]     <= 1'b0;
        stage_negative[k]  <= 1'b0;
        stage_overflow[k]  <= 1'b0;
        stage_divisor[k]   <= '0;
        stage_remainder[k] <= '0;
        stage_dividend[k]  <= '0;
        stage_quotient[k]  <= '0;
      end
    end else begin
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k]     <= stage_valid[k-1];
        stage_negative[k]  <= stage_negative[k-1];
        stage_overflow[k]  <= stage_overflow[k-1];
        stage_divisor[k]   <= stage_divisor[k-1];
        stage_remainder[k] <= take[k-1] ? difference[k-1][13:0] : trial[k-1][13:0];
        stage_dividend[k]  <= {stage_dividend[k-1][5:0], 1'b0};
        stage_quotient[k]  <= {stage_quotient[k-1][6:0], take[k-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sign and clamp
  // --------------------------------------------------------------------------

  // Both signs of the level are formed beside the last compare, so that the
  // last quotient bit only selects. With q = 2a + 1 the negated level is ~(2a).
  assign level_even         = {1'b0, stage_quotient[STAGES-1], 1'b0};
  assign level_even_negated = -level_even;
  assign level_positive     = {level_even[9:1], take[STAGES-1]};
  assign level_negative     = take[STAGES-1] ? ~level_even : level_even_negated;

  always_comb begin
    if (stage_overflow[STAGES-1]) begin
      out_level = stage_negative[STAGES-1] ? 10'h200 : 10'h1FF;
    end else if (stage_negative[STAGES-1]) begin
      out_level = level_negative;
    end else begin
      out_level = level_positive;
    end
  end

  assign out_valid = stage_valid[STAGES-1];

endmodule
