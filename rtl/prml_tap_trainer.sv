// ============================================================================
// prml_tap_trainer.sv : sign-data LMS tap training, four lanes
// ============================================================================

module prml_tap_trainer #(
  parameter int TAPS = 7
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   train_active,
  input  logic [3:0]             mu_shift,
  input  logic [31:0]            dl_raw,
  input  logic [31:0]            dl_raw_prev1,
  input  logic [31:0]            dl_raw_prev2,
  input  logic                   ctx_update_valid,
  input  logic [35:0]            ctx_error,
  input  logic                   preset_strobe,
  input  logic [1:0]             preset_lane,
  input  logic [3:0]             preset_tap,
  input  logic [9:0]             preset_value,
  input  logic [1:0]             select_lane,
  input  logic [3:0]             select_tap,
  output logic [9:0]             selected_tap,
  output logic [4*TAPS*10-1:0]   taps
);

  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int COUNT  = 4 * TAPS;

  logic [11:0]            sign_aligned;
  logic                   update_pending;
  logic [3:0][8:0]        error;
  logic [3:0][8:0]        step_next;
  logic [COUNT-1:0][9:0]  operand_next;
  logic [COUNT-1:0][9:0]  operand;
  logic [COUNT-1:0]       subtract;
  logic [COUNT-1:0]       borrow;

  logic                   gate_enable;
  logic                   gated_clk;
  logic [COUNT-1:0][19:0] accumulator;
  logic [COUNT-1:0][19:0] accumulator_next;
  logic [9:0]             selected_next;

  // --------------------------------------------------------------------------
  // Sample signs and step
  // --------------------------------------------------------------------------

  // sign_aligned[b] is the sign of x[4m-8+b], one edge after the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign_aligned <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        sign_aligned[b]     <= dl_raw_prev2[8*b+7];
        sign_aligned[b + 4] <= dl_raw_prev1[8*b+7];
        sign_aligned[b + 8] <= dl_raw[8*b+7];
      end
    end
  end

  // The error, formed by the context unit, is shifted and signed for each
  // tap ahead of its register, to keep the shifter and the sign select out
  // of the accumulator loop
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error[i]     = ctx_error[9*i +: 9];
      step_next[i] = $signed(error[i]) >>> mu_shift;
      for (int k = 0; k < TAPS; k++) begin
        operand_next[i*TAPS+k] = {step_next[i][8], step_next[i]} ^ {10{~sign_aligned[8+i-k]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand        <= '0;
      subtract       <= '0;
      borrow         <= '0;
      update_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < TAPS; k++) begin
          operand[i*TAPS+k]  <= operand_next[i*TAPS+k];
          subtract[i*TAPS+k] <= ~sign_aligned[8+i-k];
          borrow[i*TAPS+k]   <= ~sign_aligned[8+i-k] ^ step_next[i][8];
        end
      end
      update_pending <= ctx_update_valid & train_active;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // Open for an update, a preset and during reset. The reset term gives the
  // accumulators clock edges while reset is held, so that a simulation that
  // starts with the reset already low still loads their reset values.
  assign gate_enable = update_pending | preset_strobe | ~rst_n;

  prml_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // The step moves the low ten bits, and their carry moves the tap in bits
  // 19:10 by at most one. Both outcomes of the carry are formed beside the
  // low add, so that the carry only selects between them. A preset of the
  // same tap wins over a training update.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [9:0]  tap;
        logic [10:0] low_sum;
        logic [19:0] with_carry;
        logic [19:0] without_carry;

        tap     = accumulator[i*TAPS+k][19:10];
        low_sum = {1'b0, accumulator[i*TAPS+k][9:0]} + {1'b0, operand[i*TAPS+k]} + {10'd0, subtract[i*TAPS+k]};

        if (borrow[i*TAPS+k]) begin
          with_carry = {tap, low_sum[9:0]};
        end else if (tap == 10'h1FF) begin
          with_carry = 20'h7FFFF;
        end else begin
          with_carry = {tap + 10'd1, low_sum[9:0]};
        end

        if (!borrow[i*TAPS+k]) begin
          without_carry = {tap, low_sum[9:0]};
        end else if (tap == 10'h200) begin
          without_carry = 20'h80000;
        end else begin
          without_carry = {tap - 10'd1, low_sum[9:0]};
        end

        if (preset_strobe && preset_lane == 2'(i) && preset_tap == 4'(k)) begin
          accumulator_next[i*TAPS+k] = {preset_value, 10'd0};
        end else if (!update_pending) begin
          accumulator_next[i*TAPS+k] = accumulator[i*TAPS+k];
        end else if (low_sum[10]) begin
          accumulator_next[i*TAPS+k] = with_carry;
        end else begin
          accumulator_next[i*TAPS+k] = without_carry;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < COUNT; n++) begin
        accumulator[n] <= (n % TAPS == CENTRE) ? 20'h40000 : 20'h00000;
      end
    end else begin
      accumulator <= accumulator_next;
    end
  end

  // --------------------------------------------------------------------------
  // Tap outputs
  // --------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      taps[10*n +: 10] = accumulator[n][19:10];
    end
  end

  // Taps at or above TAPS read zero
  always_comb begin
    selected_next = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < TAPS; k++) begin
        if (select_lane == 2'(i) && select_tap == 4'(k)) begin
          selected_next = accumulator[i*TAPS+k][19:10];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_tap <= '0;
    end else begin
      selected_tap <= selected_next;
    end
  end

endmodule
