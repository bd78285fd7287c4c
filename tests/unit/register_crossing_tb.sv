// ============================================================================
// register_crossing_tb.sv : held data of the crossing at a late reset branch
// ============================================================================

`timescale 1ns/1ps

module register_crossing_tb;

  logic        clk_ctrl = 1'b0;
  logic        clk_chan = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        chan_rst_n = 1'b0;
  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [3:0]  access_register = 4'h0;
  logic [11:0] access_data = 12'h000;
  logic        sweep_clear_done = 1'b0;
  logic [15:0] status_update_count = 16'h0000;

  logic        access_done;
  logic        access_cut;
  logic [15:0] access_read_data;
  logic        link_ready;
  logic        channel_down;

  int failures = 0;

  always #10.0   clk_ctrl = ~clk_ctrl;
  always #3.5714 clk_chan = ~clk_chan;

  prml_register_crossing dut (
    .clk_ctrl              (clk_ctrl),
    .ctrl_rst_n            (ctrl_rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_register       (access_register),
    .access_data           (access_data),
    .access_done           (access_done),
    .access_cut            (access_cut),
    .access_read_data      (access_read_data),
    .link_ready            (link_ready),
    .channel_down          (channel_down),
    .config_control        (2'd0),
    .config_mu_shift       (4'd4),
    .config_target_gain    (8'hC0),
    .config_decision_delay (8'h10),
    .config_epoch_length   (12'hFFF),
    .config_tap_index      (6'd0),
    .clk_chan              (clk_chan),
    .chan_rst_n            (chan_rst_n),
    .test_mode             (1'b0),
    .sweep_clear_done      (sweep_clear_done),
    .status_overrun        (1'b0),
    .status_sparse_level   (1'b0),
    .status_update_count   (status_update_count),
    .status_epoch_cycles   (16'h0000),
    .status_epoch_count    (16'h0000),
    .trainer_selected_tap  (10'd0),
    .cfg_train_active      (),
    .cfg_learn_active      (),
    .cfg_mu_shift          (),
    .cfg_target_gain       (),
    .cfg_decision_delay    (),
    .cfg_delay_write       (),
    .cfg_epoch_length      (),
    .cfg_tap_lane          (),
    .cfg_tap_select        (),
    .cfg_preset_strobe     (),
    .cfg_preset_value      (),
    .cfg_overrun_clear     (),
    .cfg_sparse_clear      ()
  );

  task automatic check(input string name, input logic [15:0] actual, input logic [15:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: 0x%04h, expected 0x%04h", name, actual, expected);
      failures++;
    end else begin
      $display("ok   %s: 0x%04h", name, actual);
    end
  endtask

  // Both domains up, reload done
  task automatic start_link();
    ctrl_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    sweep_clear_done = 1'b0;
    access_valid = 1'b0;
    #100;
    ctrl_rst_n = 1'b1;
    chan_rst_n = 1'b1;
    repeat (4) @(posedge clk_chan);
    sweep_clear_done = 1'b1;
    wait (link_ready);
    @(posedge clk_ctrl);
  endtask

  // --------------------------------------------------------------------------
  // Read snapshot at a channel reset whose branch to channel_up is late
  // --------------------------------------------------------------------------

  task automatic snapshot_case();
    logic [15:0] taken;

    $display("case snapshot: read of UPDATE_COUNT acknowledged, then a late channel reset branch");
    start_link();
    status_update_count = 16'h1234;
    access_register = 4'h9;
    access_write = 1'b0;
    access_valid = 1'b1;
    wait (dut.acknowledge);
    repeat (3) @(posedge clk_chan);
    taken = dut.read_snapshot;
    check("snapshot at the acknowledge", taken, 16'h1234);

    // The counters behind the register are cleared by the same reset
    status_update_count = 16'hBEEF;
    #1.0;
    force dut.u_request_sync.sync_level = 1'b0;
    force dut.acknowledge = 1'b0;
    @(posedge clk_chan);
    #1.0;
    check("snapshot with request and acknowledge cleared ahead of channel_up", dut.read_snapshot, taken);
    chan_rst_n = 1'b0;
    #0.5;
    release dut.u_request_sync.sync_level;
    release dut.acknowledge;
    repeat (3) @(posedge clk_chan);
    #1.0;
    check("snapshot through the channel reset", dut.read_snapshot, taken);
    access_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Held request data at a controller reset whose branch to the up levels is late
  // --------------------------------------------------------------------------

  task automatic request_case();
    logic [11:0] taken;

    $display("case request: write of MU_SHIFT in flight, then a late controller reset branch");
    start_link();
    access_register = 4'h1;
    access_data = 12'h005;
    access_write = 1'b1;
    access_valid = 1'b1;
    wait (dut.request);
    @(posedge clk_ctrl);
    #1.0;
    taken = dut.request_data;
    check("request data at the request", {4'd0, taken}, 16'h0005);

    // Hold the channel off so that the request is still waiting
    force dut.request_accept = 1'b0;
    access_data = 12'hA5A;
    force dut.request = 1'b0;
    force dut.acknowledge_sync = 1'b0;
    @(posedge clk_ctrl);
    #1.0;
    check("request data with request and acknowledge cleared ahead of the up levels",
          {4'd0, dut.request_data}, {4'd0, taken});
    ctrl_rst_n = 1'b0;
    #0.5;
    release dut.request;
    release dut.acknowledge_sync;
    release dut.request_accept;
    repeat (3) @(posedge clk_ctrl);
    #1.0;
    check("request data through the controller reset", {4'd0, dut.request_data}, {4'd0, taken});
    access_valid = 1'b0;
  endtask

  initial begin
    snapshot_case();
    request_case();
    if (failures == 0)
      $display("UNIT PASS register_crossing");
    else
      $display("UNIT FAIL register_crossing: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL register_crossing: time-out");
    $finish;
  end

endmodule
