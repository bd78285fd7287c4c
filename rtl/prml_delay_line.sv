// ============================================================================
// prml_delay_line.sv : sample delay line and decision alignment
// ============================================================================

module prml_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] raw_row,
  input  logic        raw_valid,
  input  logic [31:0] eq_row,
  input  logic [3:0]  decision,
  input  logic        decision_valid,
  input  logic [7:0]  decision_delay,
  input  logic        delay_write,
  output logic [31:0] dl_raw,
  output logic [31:0] dl_raw_prev1,
  output logic [31:0] dl_raw_prev2,
  output logic [31:0] dl_eq,
  output logic [3:0]  dl_decision,
  output logic [3:0]  dl_decision_prev,
  output logic        dl_decision_valid,
  output logic        dl_row_valid
);

  logic [7:0]   row_count;
  logic [7:0]   eq_address;
  logic [7:0]   read_address;
  logic [7:0]   status_address;
  logic [6:0]   valid_history;
  logic         status_in;
  logic [255:0] row_status;

  logic [31:0]  raw_dout;
  logic [31:0]  eq_dout;
  logic [31:0]  raw_read;
  logic [31:0]  eq_read;

  logic [3:0]   decision_word;
  logic         decision_word_valid;
  logic [3:0]   decision_read;
  logic         decision_read_valid;
  logic         status_read;

  // --------------------------------------------------------------------------
  // Row addresses
  // --------------------------------------------------------------------------

  // row_count holds m after edge m, and eq_address m - 5. The read addresses
  // the row whose decision word is captured at the coming edge.
  // eq_address counts on its own from 251, rather than subtracting 5 from
  // row_count, to take one adder off the paths into the row status and the
  // read address, which bind at 150 MHz.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count  <= '0;
      eq_address <= 8'd251;
    end else begin
      row_count  <= row_count + 8'd1;
      eq_address <= eq_address + 8'd1;
    end
  end

  assign read_address = eq_address - decision_delay;

  // --------------------------------------------------------------------------
  // Sample SRAMs
  // --------------------------------------------------------------------------

  prml_sram_256x32 u_raw_sram (
    .clk_read      (clk),
    .read_enable   (rst_n),
    .read_address  (read_address),
    .read_data     (raw_dout),
    .clk_write     (clk),
    .write_enable  (rst_n),
    .write_address (row_count),
    .write_data    (raw_row)
  );

  prml_sram_256x32 u_eq_sram (
    .clk_read      (clk),
    .read_enable   (rst_n),
    .read_address  (read_address),
    .read_data     (eq_dout),
    .clk_write     (clk),
    .write_enable  (rst_n),
    .write_address (eq_address),
    .write_data    (eq_row)
  );

  // --------------------------------------------------------------------------
  // Row status
  // --------------------------------------------------------------------------

  // valid_history[j] holds the valid bit of row n-1-j after edge n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
    end else begin
      valid_history <= {valid_history[5:0], raw_valid};
    end
  end

  assign status_in = &valid_history[6:4];

  // A delay write clears the whole array, including the entry written at the
  // same edge, so that only rows equalized after it count again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_status <= '0;
    end else if (delay_write) begin
      row_status <= '0;
    end else begin
      row_status[eq_address] <= status_in;
    end
  end

  // --------------------------------------------------------------------------
  // Decision capture and SRAM read
  // --------------------------------------------------------------------------

  // The status bit is read one edge after the SRAMs, from a registered copy
  // of their address. A row read at the edge that sees delay_write, or later,
  // therefore finds its bit cleared unless it was written after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_word       <= '0;
      decision_word_valid <= 1'b0;
      status_address      <= '0;
    end else begin
      decision_word       <= decision;
      decision_word_valid <= decision_valid;
      status_address      <= read_address;
    end
  end

  // SRAM outputs drive these registers only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_read            <= '0;
      eq_read             <= '0;
      decision_read       <= '0;
      decision_read_valid <= 1'b0;
      status_read         <= 1'b0;
    end else begin
      raw_read            <= raw_dout;
      eq_read             <= eq_dout;
      decision_read       <= decision_word;
      decision_read_valid <= decision_word_valid;
      status_read         <= row_status[status_address];
    end
  end

  // --------------------------------------------------------------------------
  // Aligned row
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_raw            <= '0;
      dl_raw_prev1      <= '0;
      dl_raw_prev2      <= '0;
      dl_eq             <= '0;
      dl_decision       <= '0;
      dl_decision_prev  <= '0;
      dl_decision_valid <= 1'b0;
      dl_row_valid      <= 1'b0;
    end else begin
      dl_raw            <= raw_read;
      dl_raw_prev1      <= dl_raw;
      dl_raw_prev2      <= dl_raw_prev1;
      dl_eq             <= eq_read;
      dl_decision       <= decision_read;
      dl_decision_prev  <= dl_decision;
      dl_decision_valid <= decision_read_valid;
      dl_row_valid      <= decision_read_valid & dl_decision_valid & status_read;
    end
  end

endmodule
