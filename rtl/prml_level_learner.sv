// ============================================================================
// prml_level_learner.sv : accumulator pipeline of one lane
// ============================================================================

module prml_level_learner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        learn_active,
  input  logic        update_valid,
  input  logic [7:0]  update_context,
  input  logic [7:0]  update_sample,
  input  logic        active_bank,
  input  logic        sweep_busy,
  input  logic        sweep_read,
  input  logic [7:0]  sweep_read_address,
  input  logic        sweep_clear_all,
  input  logic        sweep_clear,
  input  logic [7:0]  sweep_clear_address,
  output logic [31:0] sweep_word
);

  logic        lane_clk;
  logic        lane_enable;

  // Sweep ports
  logic        sweep_bank;
  logic [1:0]  sweep_read_bank;
  logic [1:0]  sweep_clear_bank;

  // Stage 1
  logic        issue_valid;
  logic        issue_bank;
  logic [7:0]  issue_context;
  logic [7:0]  issue_sample;
  logic        issue_forwarded;

  // SRAM access cycle
  logic        access_valid;
  logic        access_bank;
  logic [7:0]  access_context;
  logic [7:0]  access_sample;

  // Stage 2
  logic [31:0] read_word_0;
  logic [31:0] read_word_1;
  logic        merge_valid;
  logic        merge_bank;
  logic [7:0]  merge_context;
  logic [7:0]  merge_sample;
  logic        merge_take_newer;
  logic        merge_take_older;

  // Writes in flight
  logic        newer_valid;
  logic        newer_bank;
  logic [7:0]  newer_context;
  logic [31:0] newer_word;
  logic        newer_full;
  logic [31:0] older_word;
  logic        older_full;

  // Stage 3
  logic [31:0] merge_word;
  logic        read_full_0;
  logic        read_full_1;
  logic [19:0] updated_sum;
  logic [11:0] updated_count;
  logic [31:0] updated_word;
  logic        merge_frozen;
  logic        update_write;

  // Bank ports
  logic        bank_read_enable_0;
  logic [7:0]  bank_read_address_0;
  logic [31:0] bank_read_data_0;
  logic        bank_write_enable_0;
  logic [7:0]  bank_write_address_0;
  logic [31:0] bank_write_data_0;
  logic        bank_read_enable_1;
  logic [7:0]  bank_read_address_1;
  logic [31:0] bank_read_data_1;
  logic        bank_write_enable_1;
  logic [7:0]  bank_write_address_1;
  logic [31:0] bank_write_data_1;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The lane keeps its clock until every stage and every write in flight has
  // drained, so no stale forwarding entry survives a learning disable. The
  // gate is also open during reset, as in the other clock gates, so that a
  // simulation that starts with the reset already low loads every reset value.
  assign lane_enable = learn_active
                     | issue_valid
                     | access_valid
                     | merge_valid
                     | newer_valid
                     | sweep_busy
                     | ~rst_n;

  prml_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  // An update whose context matches one of the two ahead takes their word
  // from forwarding, so its read is not issued. The match is registered
  // with the update, because the read enable reaches the SRAM late.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid     <= 1'b0;
      issue_bank      <= 1'b0;
      issue_context   <= '0;
      issue_sample    <= '0;
      issue_forwarded <= 1'b0;
      access_valid   <= 1'b0;
      access_bank    <= 1'b0;
      access_context <= '0;
      access_sample  <= '0;
      merge_valid    <= 1'b0;
      merge_bank     <= 1'b0;
      merge_context  <= '0;
      merge_sample   <= '0;
    end else begin
      issue_valid     <= update_valid & learn_active;
      issue_bank      <= active_bank;
      issue_context   <= update_context;
      issue_sample    <= update_sample;
      issue_forwarded <= (issue_valid & (issue_bank == active_bank) & (issue_context == update_context))
                       | (access_valid & (access_bank == active_bank) & (access_context == update_context));
      access_valid   <= issue_valid;
      access_bank    <= issue_bank;
      access_context <= issue_context;
      access_sample  <= issue_sample;
      merge_valid    <= access_valid;
      merge_bank     <= access_bank;
      merge_context  <= access_context;
      merge_sample   <= access_sample;
    end
  end

  // Read data of both banks go straight into their own registers
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word_0 <= '0;
      read_word_1 <= '0;
    end else begin
      read_word_0 <= bank_read_data_0;
      read_word_1 <= bank_read_data_1;
    end
  end

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------

  // The read at the access edge misses the writes of the two updates ahead,
  // so the match against them is made one cycle early and registered. The
  // older write needs no tags of its own, because its match is taken while
  // it is still the newer one.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_take_newer <= 1'b0;
      merge_take_older <= 1'b0;
    end else begin
      merge_take_newer <= merge_valid
                        & (merge_bank == access_bank)
                        & (merge_context == access_context);
      merge_take_older <= newer_valid
                        & (newer_bank == access_bank)
                        & (newer_context == access_context);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid   <= 1'b0;
      newer_bank    <= 1'b0;
      newer_context <= '0;
      newer_word    <= '0;
      newer_full    <= 1'b0;
      older_word    <= '0;
      older_full    <= 1'b0;
    end else begin
      newer_valid   <= merge_valid;
      newer_bank    <= merge_bank;
      newer_context <= merge_context;
      newer_word    <= merge_frozen ? merge_word : updated_word;
      newer_full    <= merge_frozen | (updated_count == 12'hFFF);
      older_word    <= newer_word;
      older_full    <= newer_full;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3
  // --------------------------------------------------------------------------

  always_comb begin
    if (merge_take_newer) begin
      merge_word = newer_word;
    end else if (merge_take_older) begin
      merge_word = older_word;
    end else if (merge_bank) begin
      merge_word = read_word_1;
    end else begin
      merge_word = read_word_0;
    end
  end

  // A full count is never written again, so the word keeps a true mean. The
  // full flag is selected beside the word to keep it off the adder path.
  assign read_full_0 = &read_word_0[11:0];
  assign read_full_1 = &read_word_1[11:0];

  always_comb begin
    if (merge_take_newer) begin
      merge_frozen = newer_full;
    end else if (merge_take_older) begin
      merge_frozen = older_full;
    end else if (merge_bank) begin
      merge_frozen = read_full_1;
    end else begin
      merge_frozen = read_full_0;
    end
  end

  assign updated_sum   = merge_word[31:12] + {{12{merge_sample[7]}}, merge_sample};
  assign updated_count = merge_word[11:0] + 12'd1;
  assign updated_word  = {updated_sum, updated_count};
  assign update_write  = merge_valid & !merge_frozen;

  // --------------------------------------------------------------------------
  // Sweep bank select
  // --------------------------------------------------------------------------

  // A copy of the active bank, one edge behind it, selects the sweep's bank
  // beside this lane's SRAMs, so the sweep's bank select no longer fans out
  // along the whole strip to every bank port. The sweep reads no earlier
  // than the third edge after a swap and clears only words that it has
  // read, and its lane word is taken later still, so the copy has caught up
  // whenever it is used. It runs on the lane clock, which sweep_busy keeps
  // running from the first edge after a swap.
  //
  // Yosys merges flops with equal inputs, so the keep attribute holds the
  // four copies apart whatever clock they share.
  (* keep *)
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_bank <= 1'b0;
    end else begin
      sweep_bank <= active_bank;
    end
  end

  // The post-reset clear writes both banks; a sweep reads and clears the
  // bank that takes no updates
  assign sweep_read_bank     = {sweep_read & !sweep_bank, sweep_read & sweep_bank};
  assign sweep_clear_bank[0] = sweep_clear_all | (sweep_clear & sweep_bank);
  assign sweep_clear_bank[1] = sweep_clear_all | (sweep_clear & !sweep_bank);

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // The sweep only touches the bank that takes no updates
  assign bank_read_enable_0   = (issue_valid & !issue_forwarded & !issue_bank) | sweep_read_bank[0];
  assign bank_read_address_0  = sweep_read_bank[0] ? sweep_read_address : issue_context;
  assign bank_write_enable_0  = (update_write & !merge_bank) | sweep_clear_bank[0];
  assign bank_write_address_0 = sweep_clear_bank[0] ? sweep_clear_address : merge_context;
  assign bank_write_data_0    = sweep_clear_bank[0] ? 32'd0 : updated_word;

  assign bank_read_enable_1   = (issue_valid & !issue_forwarded & issue_bank) | sweep_read_bank[1];
  assign bank_read_address_1  = sweep_read_bank[1] ? sweep_read_address : issue_context;
  assign bank_write_enable_1  = (update_write & merge_bank) | sweep_clear_bank[1];
  assign bank_write_address_1 = sweep_clear_bank[1] ? sweep_clear_address : merge_context;
  assign bank_write_data_1    = sweep_clear_bank[1] ? 32'd0 : updated_word;

  prml_sram_256x32 u_bank_0 (
    .clk_read      (lane_clk),
    .read_enable   (bank_read_enable_0),
    .read_address  (bank_read_address_0),
    .read_data     (bank_read_data_0),
    .clk_write     (lane_clk),
    .write_enable  (bank_write_enable_0),
    .write_address (bank_write_address_0),
    .write_data    (bank_write_data_0)
  );

  prml_sram_256x32 u_bank_1 (
    .clk_read      (lane_clk),
    .read_enable   (bank_read_enable_1),
    .read_address  (bank_read_address_1),
    .read_data     (bank_read_data_1),
    .clk_write     (lane_clk),
    .write_enable  (bank_write_enable_1),
    .write_address (bank_write_address_1),
    .write_data    (bank_write_data_1)
  );

  // --------------------------------------------------------------------------
  // Sweep read word
  // --------------------------------------------------------------------------

  assign sweep_word = sweep_bank ? read_word_0 : read_word_1;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The checks are off only while the channel reset is asserted, so from
  // random initial values they can fail before the bench's first reset.

  // Copy in use, with the lane word taken two edges after its read
  sweep_bank_in_use: assert property (@(posedge clk) disable iff (!rst_n)
    (sweep_read | sweep_clear | $past(sweep_read, 2)) |-> sweep_bank == active_bank)
    else $error("sweep_bank differs from active_bank at a sweep read, clear or lane word");

  // The copy must match from the second edge after a swap. This also fails a
  // copy that lags further but is still in time for the sweep's first read.
  sweep_bank_one_edge: assert property (@(posedge clk) disable iff (!rst_n)
    $stable(active_bank) |-> sweep_bank == active_bank)
    else $error("sweep_bank lags active_bank by more than one edge");

endmodule
