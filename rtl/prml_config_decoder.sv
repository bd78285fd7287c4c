// ============================================================================
// prml_config_decoder.sv : packet decoder and configuration registers
// ============================================================================

module prml_config_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // Controller link
  input  logic [15:0] ctl_in_data,
  input  logic        ctl_in_first,
  input  logic        ctl_in_valid,
  output logic        ctl_in_ready,
  output logic [15:0] ctl_out_data,
  output logic        ctl_out_first,
  output logic        ctl_out_valid,
  input  logic        ctl_out_ready,

  // Channel register access
  output logic        access_valid,
  output logic        access_write,
  output logic [3:0]  access_register,
  output logic [11:0] access_data,
  input  logic        access_done,
  input  logic        access_cut,
  input  logic [15:0] access_read_data,
  input  logic        link_ready,
  input  logic        channel_down,

  // Registers for the reload
  output logic [1:0]  config_control,
  output logic [3:0]  config_mu_shift,
  output logic [7:0]  config_target_gain,
  output logic [7:0]  config_decision_delay,
  output logic [11:0] config_epoch_length,
  output logic [5:0]  config_tap_index
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    WRITE_WAIT,
    READ,
    READ_WAIT
  } state_t;

  localparam logic [1:0] OPCODE_WRITE = 2'b00;
  localparam logic [1:0] OPCODE_READ  = 2'b01;

  state_t      state;
  state_t      state_next;
  logic [7:0]  address;
  logic [4:0]  count;
  logic [9:0]  tap_preset;
  logic        channel_reset_seen;
  logic [1:0]  status_clear;

  logic        word_accept;
  logic        header_accept;
  logic        data_accept;
  logic        data_to_channel;
  logic        channel_register;
  logic        output_free;
  logic        access_end;
  logic        last_word;
  logic [7:0]  delay_clamped;
  logic [11:0] epoch_clamped;
  logic [15:0] local_value;
  logic [15:0] channel_value;

  // ==========================================================================
  // Word decode
  // ==========================================================================

  assign word_accept   = ctl_in_valid & ctl_in_ready;
  assign header_accept = word_accept & ctl_in_first;
  assign data_accept   = word_accept & ~ctl_in_first & (state == WRITE);
  assign output_free   = ~ctl_out_valid | ctl_out_ready;
  assign access_end    = access_done | access_cut;
  assign last_word     = (count == 5'd1);

  // Writes passed to the channel
  assign data_to_channel  = ((address[7:3] == 5'd0) & (address[2:0] != 3'd7))
                          | ((address == 8'h08) & (ctl_in_data[1] | ctl_in_data[3]));
  assign channel_register = (address[7:3] == 5'd1) & (address[2:0] <= 3'd4);

  // Clamping at write
  always_comb begin
    if (ctl_in_data == 16'd0)
      delay_clamped = 8'd1;
    else if (ctl_in_data > 16'd200)
      delay_clamped = 8'd200;
    else
      delay_clamped = ctl_in_data[7:0];
  end

  always_comb begin
    if (ctl_in_data[15:12] != 4'd0)
      epoch_clamped = 12'hFFF;
    else if (ctl_in_data[11:9] == 3'd0)
      epoch_clamped = 12'd512;
    else
      epoch_clamped = ctl_in_data[11:0];
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      WRITE: begin
        if (header_accept) begin
          if (ctl_in_data[15:14] == OPCODE_READ)
            state_next = READ;
          else if ((ctl_in_data[15:14] == OPCODE_WRITE) & (ctl_in_data[12:8] != 5'd0))
            state_next = WRITE;
          else
            state_next = IDLE;
        end else if (data_accept) begin
          if (data_to_channel)
            state_next = WRITE_WAIT;
          else if (last_word)
            state_next = IDLE;
        end
      end
      WRITE_WAIT: begin
        if (access_end & last_word)
          state_next = IDLE;
        else if (access_end)
          state_next = WRITE;
      end
      READ: begin
        if (output_free) begin
          if (count == 5'd0)
            state_next = IDLE;
          else if (channel_register)
            state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (access_end)
          state_next = READ;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      ctl_in_ready <= 1'b0;
    end else begin
      state        <= state_next;
      ctl_in_ready <= link_ready & ((state_next == IDLE) | (state_next == WRITE));
    end
  end

  // Address and word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 8'd0;
      count   <= 5'd0;
    end else if (header_accept) begin
      address <= ctl_in_data[7:0];
      count   <= ctl_in_data[12:8];
    end else if ((data_accept & ~data_to_channel)
                 | ((state == WRITE_WAIT) & access_end)
                 | ((state == READ_WAIT) & access_done)
                 | ((state == READ) & output_free & (count != 5'd0) & ~channel_register)) begin
      address <= address + 8'd1;
      count   <= count - 5'd1;
    end else if ((state == READ_WAIT) & access_cut) begin
      count   <= 5'd0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_control        <= 2'd0;
      config_mu_shift       <= 4'd4;
      config_target_gain    <= 8'hC0;
      config_decision_delay <= 8'h10;
      config_epoch_length   <= 12'hFFF;
      config_tap_index      <= 6'd0;
      tap_preset            <= 10'd0;
    end else if (data_accept) begin
      case (address)
        8'h00: config_control        <= ctl_in_data[1:0];
        8'h01: config_mu_shift       <= ctl_in_data[3:0];
        8'h02: config_target_gain    <= ctl_in_data[7:0];
        8'h03: config_decision_delay <= delay_clamped;
        8'h04: config_epoch_length   <= epoch_clamped;
        8'h05: config_tap_index      <= ctl_in_data[5:0];
        8'h06: tap_preset            <= ctl_in_data[9:0];
        default: ;
      endcase
    end
  end

  // STATUS bits 3 and 1 of the last data word, for the channel's clears. A
  // STATUS write reaches the crossing from WRITE_WAIT, where no word is
  // taken, so the bits stay put until the crossing holds them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status_clear <= 2'd0;
    else if (!access_write)
      status_clear <= {ctl_in_data[3], ctl_in_data[1]};
  end

  // The set wins over a write-one clear, because the flag must stay set while
  // the channel is seen down.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      channel_reset_seen <= 1'b0;
    else if (channel_down)
      channel_reset_seen <= 1'b1;
    else if (data_accept & (address == 8'h08) & ctl_in_data[0])
      channel_reset_seen <= 1'b0;
  end

  always_comb begin
    case (address)
      8'h00:   local_value = {14'd0, config_control};
      8'h01:   local_value = {12'd0, config_mu_shift};
      8'h02:   local_value = {8'd0, config_target_gain};
      8'h03:   local_value = {8'd0, config_decision_delay};
      8'h04:   local_value = {4'd0, config_epoch_length};
      8'h05:   local_value = {10'd0, config_tap_index};
      8'h06:   local_value = {6'd0, tap_preset};
      8'h08:   local_value = {12'd0, status_clear[1], 1'b0, status_clear[0], 1'b0};
      default: local_value = 16'd0;
    endcase
  end

  // STATUS bit 0 merged here
  assign channel_value = (address == 8'h08) ? {access_read_data[15:1], channel_reset_seen}
                                            : access_read_data;

  // ==========================================================================
  // Channel access
  // ==========================================================================

  assign access_valid    = (state == WRITE_WAIT) | (state == READ_WAIT);
  assign access_write    = (state == WRITE_WAIT);
  assign access_register = address[3:0];
  assign access_data     = local_value[11:0];

  // ==========================================================================
  // Readback
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_out_data  <= 16'd0;
      ctl_out_first <= 1'b0;
      ctl_out_valid <= 1'b0;
    end else if (header_accept & (ctl_in_data[15:14] == OPCODE_READ)) begin
      ctl_out_data  <= {3'b100, ctl_in_data[12:0]};
      ctl_out_first <= 1'b1;
      ctl_out_valid <= 1'b1;
    end else if ((state == READ) & output_free) begin
      if ((count != 5'd0) & ~channel_register) begin
        ctl_out_data  <= local_value;
        ctl_out_first <= 1'b0;
        ctl_out_valid <= 1'b1;
      end else begin
        ctl_out_valid <= 1'b0;
      end
    end else if (state == READ_WAIT) begin
      if (access_done) begin
        ctl_out_data  <= channel_value;
        ctl_out_first <= 1'b0;
        ctl_out_valid <= 1'b1;
      end else if (access_cut) begin
        ctl_out_data  <= {3'b101, count, address};
        ctl_out_first <= 1'b1;
        ctl_out_valid <= 1'b1;
      end
    end
  end

endmodule
