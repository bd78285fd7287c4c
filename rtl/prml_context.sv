// ============================================================================
// prml_context.sv : decision pattern, run class and target
// ============================================================================

module prml_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  dl_decision,
  input  logic [3:0]  dl_decision_prev,
  input  logic        dl_decision_valid,
  input  logic        dl_row_valid,
  input  logic [31:0] dl_eq,
  input  logic [7:0]  target_gain,
  output logic        ctx_update_valid,
  output logic [31:0] ctx_context,
  output logic [35:0] ctx_error,
  output logic [31:0] ctx_sample
);

  logic [7:0]        decisions;
  logic [5:0][2:0]   run;
  logic [2:0]        run_lane2;
  logic [2:0]        run_lane3;
  logic              word_seen;

  logic [8:0][7:0]   level_target;
  logic [3:0][4:0]   pattern;
  logic [3:0][3:0]   weight;
  logic [31:0]       context_next;
  logic [31:0]       target_next;
  logic [3:0][8:0]   error_next;

  // decisions[b] is d[4m-4+b] for row m
  assign decisions = {dl_decision, dl_decision_prev};

  // --------------------------------------------------------------------------
  // Run length
  // --------------------------------------------------------------------------

  // run[j] is r(4m-2+j) - 1, saturating at 7. The first two come from the
  // previous word, and a word without a decision before this one restarts
  // the run at its first decision.
  always_comb begin
    run[0] = run_lane2;
    run[1] = run_lane3;
    for (int j = 2; j < 6; j++) begin
      if (decisions[j+2] != decisions[j+1] || (j == 2 && !word_seen)) begin
        run[j] = 3'd0;
      end else if (run[j-1] == 3'd7) begin
        run[j] = 3'd7;
      end else begin
        run[j] = run[j-1] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_lane2 <= '0;
      run_lane3 <= '0;
      word_seen <= 1'b0;
    end else begin
      run_lane2 <= run[4];
      run_lane3 <= run[5];
      word_seen <= dl_decision_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Pattern and target
  // --------------------------------------------------------------------------

  // The pattern sum a0 + 2 a1 + 2 a2 + 2 a3 + a4 is 2 w - 8, where w counts
  // the ones with the same weights. The nine targets depend on the gain only
  // and are shared by the four lanes.
  always_comb begin
    for (int w = 0; w < 9; w++) begin
      logic signed [11:0] scaled;

      scaled          = $signed(6'(2 * w - 8)) * $signed({1'b0, target_gain});
      level_target[w] = 8'(scaled >>> 4);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) begin
        pattern[i][j] = decisions[4+i-j];
      end
      weight[i] = {3'b000, pattern[i][0]} + {3'b000, pattern[i][4]}
                + {2'b00, pattern[i][1], 1'b0} + {2'b00, pattern[i][2], 1'b0}
                + {2'b00, pattern[i][3], 1'b0};
      context_next[8*i +: 8] = {run[i], pattern[i]};
      target_next[8*i +: 8]  = level_target[weight[i]];
    end
  end

  // The trainer's error is formed here, a stage ahead of the trainer, so
  // that its subtract stays off the path from the sample register across
  // the block into the trainer's step shifter
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error_next[i] = $signed(dl_eq[8*i +: 8]) - $signed(target_next[8*i +: 8]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_update_valid <= 1'b0;
      ctx_context      <= '0;
      ctx_error        <= '0;
      ctx_sample       <= '0;
    end else begin
      ctx_update_valid <= dl_row_valid;
      ctx_context      <= context_next;
      ctx_error        <= error_next;
      ctx_sample       <= dl_eq;
    end
  end

endmodule
