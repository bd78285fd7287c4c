// ============================================================================
// prml_register_crossing.sv : register handshake and channel working copy
// ============================================================================

module prml_register_crossing (
  // Controller domain
  input  logic        clk_ctrl,
  input  logic        ctrl_rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [3:0]  access_register,
  input  logic [11:0] access_data,
  output logic        access_done,
  output logic        access_cut,
  output logic [15:0] access_read_data,
  output logic        link_ready,
  output logic        channel_down,
  input  logic [1:0]  config_control,
  input  logic [3:0]  config_mu_shift,
  input  logic [7:0]  config_target_gain,
  input  logic [7:0]  config_decision_delay,
  input  logic [11:0] config_epoch_length,
  input  logic [5:0]  config_tap_index,

  // Channel domain
  input  logic        clk_chan,
  input  logic        chan_rst_n,
  input  logic        test_mode,
  input  logic        sweep_clear_done,
  input  logic        status_overrun,
  input  logic        status_sparse_level,
  input  logic [15:0] status_update_count,
  input  logic [15:0] status_epoch_cycles,
  input  logic [15:0] status_epoch_count,
  input  logic [9:0]  trainer_selected_tap,
  output logic        cfg_train_active,
  output logic        cfg_learn_active,
  output logic [3:0]  cfg_mu_shift,
  output logic [7:0]  cfg_target_gain,
  output logic [7:0]  cfg_decision_delay,
  output logic        cfg_delay_write,
  output logic [11:0] cfg_epoch_length,
  output logic [1:0]  cfg_tap_lane,
  output logic [3:0]  cfg_tap_select,
  output logic        cfg_preset_strobe,
  output logic [9:0]  cfg_preset_value,
  output logic        cfg_overrun_clear,
  output logic        cfg_sparse_clear
);

  localparam logic [1:0] OPERATION_WRITE  = 2'd0;
  localparam logic [1:0] OPERATION_READ   = 2'd1;
  localparam logic [1:0] OPERATION_RELOAD = 2'd2;

  // Controller side
  logic [1:0]  up_count;
  logic        controller_up;
  logic        channel_up_sync;
  logic        acknowledge_sync;
  logic        request;
  logic        request_free;
  logic        request_raise;
  logic        request_complete;
  logic        hold_open;
  logic        reload_pending;
  logic [2:0]  reload_index;
  logic [11:0] reload_data;
  logic [1:0]  request_operation;
  logic [3:0]  request_register;
  logic [11:0] request_data;

  // Channel side
  logic        channel_up;
  logic        controller_up_sync;
  logic        request_sync;
  logic        acknowledge;
  logic        request_accept;
  logic        write_strobe;
  logic        copy_enable;
  logic        channel_ready;
  logic [1:0]  copy_control;
  logic        copy_clk;
  logic [15:0] status_value;
  logic        snapshot_open;
  logic [15:0] read_snapshot;

  // ==========================================================================
  // Controller domain
  // ==========================================================================

  // Up level after reset release
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      up_count      <= 2'd0;
      controller_up <= 1'b0;
    end else if (!controller_up) begin
      up_count      <= up_count + 2'd1;
      controller_up <= (up_count == 2'd3);
    end
  end

  prml_synchronizer u_channel_up_sync (
    .clk         (clk_ctrl),
    .rst_n       (ctrl_rst_n),
    .async_level (channel_up),
    .sync_level  (channel_up_sync)
  );

  prml_synchronizer u_acknowledge_sync (
    .clk         (clk_ctrl),
    .rst_n       (ctrl_rst_n),
    .async_level (acknowledge),
    .sync_level  (acknowledge_sync)
  );

  // A request also waits for controller_up, so that the synchronized
  // acknowledge has settled after a controller reset.
  assign request_free     = ~request & ~acknowledge_sync & channel_up_sync & controller_up;
  assign request_raise    = request_free & hold_open & (reload_pending | access_valid);
  assign request_complete = request & acknowledge_sync & channel_up_sync;

  // Request, cleared while channel down
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n)
      request <= 1'b0;
    else if (!channel_up_sync)
      request <= 1'b0;
    else if (request_complete)
      request <= 1'b0;
    else if (request_raise)
      request <= 1'b1;
  end

  // Reload sequence
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      reload_pending <= 1'b1;
      reload_index   <= 3'd0;
    end else if (!channel_up_sync) begin
      reload_pending <= 1'b1;
      reload_index   <= 3'd0;
    end else if (request_complete & reload_pending) begin
      reload_pending <= (reload_index != 3'd6);
      reload_index   <= reload_index + 3'd1;
    end
  end

  always_comb begin
    case (reload_index)
      3'd0:    reload_data = {10'd0, config_control};
      3'd1:    reload_data = {8'd0, config_mu_shift};
      3'd2:    reload_data = {4'd0, config_target_gain};
      3'd3:    reload_data = {4'd0, config_decision_delay};
      3'd4:    reload_data = config_epoch_length;
      3'd5:    reload_data = {6'd0, config_tap_index};
      default: reload_data = 12'd0;
    endcase
  end

  // The held request data loads only while this one flop is set, so that a
  // controller reset reaching the handshake flops in any order can only
  // close the load. It closes at the edge that raises the request.
  always_ff @(posedge clk_ctrl or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n)
      hold_open <= 1'b0;
    else
      hold_open <= request_free & ~request_raise;
  end

  // Held request data, without reset
  always_ff @(posedge clk_ctrl) begin
    if (hold_open) begin
      if (reload_pending) begin
        request_operation <= (reload_index == 3'd6) ? OPERATION_RELOAD : OPERATION_WRITE;
        request_register  <= {1'b0, reload_index};
        request_data      <= reload_data;
      end else begin
        request_operation <= access_write ? OPERATION_WRITE : OPERATION_READ;
        request_register  <= access_register;
        request_data      <= access_data;
      end
    end
  end

  // A decoder access is cut while the channel is down or a reload is pending.
  assign access_done      = access_valid & request_complete & ~reload_pending;
  assign access_cut       = access_valid & (reload_pending | ~channel_up_sync);
  assign access_read_data = read_snapshot;
  assign link_ready       = ~reload_pending & channel_up_sync;
  assign channel_down     = controller_up & ~channel_up_sync;

  // ==========================================================================
  // Channel domain
  // ==========================================================================

  always_ff @(posedge clk_chan or negedge chan_rst_n) begin
    if (!chan_rst_n)
      channel_up <= 1'b0;
    else
      channel_up <= sweep_clear_done;
  end

  prml_synchronizer u_controller_up_sync (
    .clk         (clk_chan),
    .rst_n       (chan_rst_n),
    .async_level (controller_up),
    .sync_level  (controller_up_sync)
  );

  prml_synchronizer u_request_sync (
    .clk         (clk_chan),
    .rst_n       (chan_rst_n),
    .async_level (request),
    .sync_level  (request_sync)
  );

  assign request_accept = request_sync & ~acknowledge & controller_up_sync & channel_up;

  // Acknowledge, cleared while controller down
  always_ff @(posedge clk_chan or negedge chan_rst_n) begin
    if (!chan_rst_n)
      acknowledge <= 1'b0;
    else if (!controller_up_sync)
      acknowledge <= 1'b0;
    else if (request_accept)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk_chan or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      write_strobe  <= 1'b0;
      channel_ready <= 1'b0;
    end else begin
      write_strobe  <= request_accept & (request_operation == OPERATION_WRITE);
      if (!controller_up_sync)
        channel_ready <= 1'b0;
      else if (request_accept & (request_operation == OPERATION_RELOAD))
        channel_ready <= 1'b1;
    end
  end

  // Working copy, clocked at each write and during reset
  assign copy_enable = write_strobe | ~chan_rst_n;

  prml_clock_gate u_copy_gate (
    .clk       (clk_chan),
    .enable    (copy_enable),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      copy_control       <= 2'd0;
      cfg_mu_shift       <= 4'd4;
      cfg_target_gain    <= 8'hC0;
      cfg_decision_delay <= 8'h10;
      cfg_epoch_length   <= 12'hFFF;
      cfg_tap_lane       <= 2'd0;
      cfg_tap_select     <= 4'd0;
      cfg_preset_value   <= 10'd0;
    end else begin
      case (request_register)
        4'h0: copy_control       <= request_data[1:0];
        4'h1: cfg_mu_shift       <= request_data[3:0];
        4'h2: cfg_target_gain    <= request_data[7:0];
        4'h3: cfg_decision_delay <= request_data[7:0];
        4'h4: cfg_epoch_length   <= request_data;
        4'h5: {cfg_tap_lane, cfg_tap_select} <= request_data[5:0];
        4'h6: cfg_preset_value   <= request_data[9:0];
        default: ;
      endcase
    end
  end

  // Strobes aligned with the copy
  always_ff @(posedge clk_chan or negedge chan_rst_n) begin
    if (!chan_rst_n) begin
      cfg_delay_write   <= 1'b0;
      cfg_preset_strobe <= 1'b0;
      cfg_overrun_clear <= 1'b0;
      cfg_train_active  <= 1'b0;
      cfg_learn_active  <= 1'b0;
    end else begin
      cfg_delay_write   <= write_strobe & (request_register == 4'h3);
      cfg_preset_strobe <= write_strobe & (request_register == 4'h6);
      cfg_overrun_clear <= write_strobe & (request_register == 4'h8) & request_data[1];
      cfg_train_active  <= copy_control[0] & channel_ready;
      cfg_learn_active  <= copy_control[1] & channel_ready;
    end
  end

  // STATUS clears ride in the held request data at their bit positions. The
  // sparse-level clear comes one edge ahead of the overrun clear, because
  // the flag itself is on the free channel clock.
  assign cfg_sparse_clear = write_strobe & (request_register == 4'h8) & request_data[3];

  // Status read snapshot
  always_comb begin
    case (request_register)
      4'h8:    status_value = {12'd0, status_sparse_level, channel_ready, status_overrun, 1'b0};
      4'h9:    status_value = status_update_count;
      4'hA:    status_value = status_epoch_cycles;
      4'hB:    status_value = {{6{trainer_selected_tap[9]}}, trainer_selected_tap};
      4'hC:    status_value = status_epoch_count;
      default: status_value = 16'd0;
    endcase
  end

  // The snapshot follows the selected register while request and acknowledge
  // are both low, and takes its last value at the edge that raises the
  // acknowledge. Its load comes from one flop, so that a channel reset
  // reaching the handshake flops in any order can only close it, because
  // an acknowledge seen just before that reset may still be taken by the
  // controller.
  always_ff @(posedge clk_chan or negedge chan_rst_n) begin
    if (!chan_rst_n)
      snapshot_open <= 1'b0;
    else
      snapshot_open <= channel_up & ~request_sync & ~acknowledge;
  end

  always_ff @(posedge clk_chan) begin
    if (snapshot_open)
      read_snapshot <= status_value;
  end

endmodule
