// ============================================================================
// prml_adapt_tb.sv : self-checking testbench of prml_adapt
// ============================================================================

`timescale 1ns/1ps

module prml_adapt_tb;

  // ==========================================================================
  // Program opcodes, as written by model/gen_vectors.py
  // ==========================================================================

  localparam logic [7:0] OP_WRITE            = 8'h01;
  localparam logic [7:0] OP_READ             = 8'h02;
  localparam logic [7:0] OP_STREAM           = 8'h03;
  localparam logic [7:0] OP_STREAM_WAIT      = 8'h04;
  localparam logic [7:0] OP_WAIT_EDGE        = 8'h05;
  localparam logic [7:0] OP_TABLES           = 8'h06;
  localparam logic [7:0] OP_IDLE             = 8'h07;
  localparam logic [7:0] OP_CHAN_RESET       = 8'h08;
  localparam logic [7:0] OP_CTRL_RESET       = 8'h09;
  localparam logic [7:0] OP_LEVEL_READY      = 8'h0A;
  localparam logic [7:0] OP_OUT_READY        = 8'h0B;
  localparam logic [7:0] OP_THROUGHPUT       = 8'h0C;
  localparam logic [7:0] OP_WRITE_CHAN_RESET = 8'h0D;
  localparam logic [7:0] OP_RESET_ACCESS     = 8'h0E;
  localparam logic [7:0] OP_HELD_WORD        = 8'h0F;
  localparam logic [7:0] OP_RAW              = 8'h10;
  localparam logic [7:0] OP_CHECK_BEFORE     = 8'h12;
  localparam logic [7:0] OP_ERROR_TREND      = 8'h13;
  localparam logic [7:0] OP_TEST_MODE        = 8'h14;
  localparam logic [7:0] OP_BEGIN            = 8'h7E;
  localparam logic [7:0] OP_END              = 8'h7F;

  localparam logic [7:0] TAP_INDEX  = 8'h05;
  localparam logic [7:0] TAP_PRESET = 8'h06;
  localparam logic [7:0] TAP_VALUE  = 8'h0B;

  localparam int STIM_DEPTH  = 32768;
  localparam int PROG_DEPTH  = 32768;
  localparam int LEVEL_DEPTH = 64 * 256;
  localparam int MAX_ERRORS  = 20;

  localparam real CTRL_PERIOD = 20.0;
  localparam real SAMPLE      = 0.5;
  localparam real WATCHDOG_NS = 3.0e6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_chan;
  logic        clk_ctrl;
  logic        rst_chan_n;
  logic        rst_ctrl_n;
  logic [31:0] fe_sample;
  logic        fe_valid;
  logic [3:0]  det_decision;
  logic        det_decision_valid;
  logic [31:0] det_eq_sample;
  logic        det_eq_valid;
  logic [9:0]  det_level;
  logic [7:0]  det_level_index;
  logic        det_level_last;
  logic        det_level_valid;
  logic        det_level_ready;
  logic [15:0] ctl_in_data;
  logic        ctl_in_first;
  logic        ctl_in_valid;
  logic        ctl_in_ready;
  logic [15:0] ctl_out_data;
  logic        ctl_out_first;
  logic        ctl_out_valid;
  logic        ctl_out_ready;
  logic        test_mode;
  logic        scan_enable;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  prml_adapt dut (
    .fe_sample          (fe_sample),
    .fe_valid           (fe_valid),
    .det_decision       (det_decision),
    .det_decision_valid (det_decision_valid),
    .det_eq_sample      (det_eq_sample),
    .det_eq_valid       (det_eq_valid),
    .det_level          (det_level),
    .det_level_index    (det_level_index),
    .det_level_last     (det_level_last),
    .det_level_valid    (det_level_valid),
    .det_level_ready    (det_level_ready),
    .ctl_in_data        (ctl_in_data),
    .ctl_in_first       (ctl_in_first),
    .ctl_in_valid       (ctl_in_valid),
    .ctl_in_ready       (ctl_in_ready),
    .ctl_out_data       (ctl_out_data),
    .ctl_out_first      (ctl_out_first),
    .ctl_out_valid      (ctl_out_valid),
    .ctl_out_ready      (ctl_out_ready),
    .clk_chan           (clk_chan),
    .rst_chan_n         (rst_chan_n),
    .clk_ctrl           (clk_ctrl),
    .rst_ctrl_n         (rst_ctrl_n),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [39:0] stimulus [STIM_DEPTH];
  logic [35:0] expected [STIM_DEPTH];
  logic [31:0] observed [STIM_DEPTH];
  logic [31:0] commands [PROG_DEPTH];
  logic [9:0]  levels   [LEVEL_DEPTH];

  string test_name;
  real   chan_period;
  int    taps;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", chan_period))
      chan_period = 7.1428;
    clk_chan = 1'b0;
    forever begin
      #(chan_period / 2.0);
      clk_chan = ~clk_chan;
    end
  end

  initial begin
    clk_ctrl = 1'b0;
    forever begin
      #(CTRL_PERIOD / 2.0);
      clk_ctrl = ~clk_ctrl;
    end
  end

  // ==========================================================================
  // Shared state
  // ==========================================================================

  event chan_tick;
  event ctrl_tick;

  int errors;
  int pc;
  int chan_ticks;
  int ctrl_ticks;
  real ctrl_tick_time;

  logic        checks_on;
  logic        idle_level_ready;
  int          out_ready_mode;
  logic [15:0] ready_lfsr;
  logic [31:0] junk_lfsr;

  // stream control
  logic stream_request;
  logic stream_active;
  int   stream_start;
  int   stream_length;
  int   stream_position;
  int   first_valid_in;
  int   first_valid_out;

  // reset bookkeeping
  logic chan_reset_touched;
  logic ctrl_reset_touched;
  int   ctrl_resets;
  int   chan_reset_ctrl_ticks;
  int   cut_ticks;
  int   chan_release_ctrl_ticks;
  int   chan_release_chan_ticks;
  int   ctrl_release_ticks;

  // level monitor
  int          level_count;
  int          level_total;
  logic        level_valid_seen;
  logic        level_ready_seen;
  logic [18:0] level_seen;

  // readback receiver
  logic [16:0] out_queue [$];
  logic        out_valid_seen;
  logic        out_ready_seen;
  logic [16:0] out_seen;

  // controller sender
  logic ctl_abort;
  logic pulse_done;

  function automatic logic [31:0] next_junk(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0.1f ns (channel edge %0d, stream edge %0d): %s", $realtime, chan_ticks,
               stream_position, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
      wait (1'b0);
    end
  endtask

  // $finish lets the current time step run on, so the caller is held here
  task automatic abort(input string message);
    $display("ERROR at %0.1f ns (program word %0d): %s", $realtime, pc, message);
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  initial begin
    #(WATCHDOG_NS);
    abort("watchdog expired");
  end

  // ==========================================================================
  // Channel side: stream driver, output checks, level monitor
  // ==========================================================================

  task automatic drive_idle();
    junk_lfsr = next_junk(junk_lfsr);
    fe_sample = junk_lfsr;
    fe_valid = 1'b0;
    det_decision = junk_lfsr[7:4];
    det_decision_valid = 1'b0;
    det_level_ready = idle_level_ready;
  endtask

  task automatic drive_row(input int index);
    logic [39:0] word;
    word = stimulus[index];
    fe_sample = word[31:0];
    fe_valid = word[32];
    det_decision = word[36:33];
    det_decision_valid = word[37];
    det_level_ready = word[38];
    if (word[32] && first_valid_in < 0)
      first_valid_in = index - stream_start;
  endtask

  task automatic check_stream_edge(input int index);
    logic [35:0] want;
    want = expected[index];
    observed[index] = det_eq_sample;
    if (det_eq_valid === 1'b1 && first_valid_out < 0)
      first_valid_out = index - stream_start;
    if (want[34] && det_eq_valid !== want[32])
      fail($sformatf("det_eq_valid is %b, model %b", det_eq_valid, want[32]));
    if (want[33] && det_eq_sample !== want[31:0])
      fail($sformatf("det_eq_sample is %08h, model %08h", det_eq_sample, want[31:0]));
  endtask

  task automatic check_level_transfer();
    logic [9:0] want;
    int         index;
    index = level_count % 256;
    if (level_count >= level_total) begin
      fail($sformatf("unexpected level transfer (index %0d, level %03h) after %0d tables",
                     level_seen[17:10], level_seen[9:0], level_total));
      return;
    end
    want = levels[level_count];
    if (level_seen[17:10] !== index[7:0] || level_seen[18] !== (index == 255) || level_seen[9:0] !== want)
      fail($sformatf("table %0d level %0d: index %0d last %b level %03h, model index %0d level %03h",
                     level_count / 256, index, level_seen[17:10], level_seen[18], level_seen[9:0],
                     index, want));
    level_count++;
  endtask

  always @(posedge clk_chan) begin
    #(SAMPLE);
    chan_ticks++;
    if (rst_chan_n === 1'b1)
      chan_release_chan_ticks++;

    // outputs known once reset has acted
    if (checks_on) begin
      if ($isunknown({det_eq_valid, det_level_valid, scan_out}))
        fail("control output of the channel domain is unknown");
      if (det_level_valid === 1'b1 && $isunknown({det_level, det_level_index, det_level_last}))
        fail("det_level fields unknown while det_level_valid");
      if (rst_chan_n === 1'b0 && (det_eq_valid !== 1'b0 || det_level_valid !== 1'b0))
        fail("channel output valid during channel reset");
      if (chan_release_chan_ticks < 256 && det_level_valid !== 1'b0)
        fail("det_level_valid during the post-reset clear");
    end

    // level transfer at the edge just passed
    if (checks_on && !chan_reset_touched) begin
      if (level_valid_seen && level_ready_seen)
        check_level_transfer();
      else if (level_valid_seen && det_level_valid !== 1'b1)
        fail("det_level_valid dropped without a transfer");
      else if (level_valid_seen && {det_level_last, det_level_index, det_level} !== level_seen)
        fail("det_level changed while stalled");
    end
    chan_reset_touched = 1'b0;

    // stream
    if (stream_active) begin
      stream_position++;
      check_stream_edge(stream_start + stream_position);
      if (stream_position + 1 < stream_length) begin
        drive_row(stream_start + stream_position + 1);
      end else begin
        stream_active = 1'b0;
        drive_idle();
      end
    end else begin
      if (checks_on && rst_chan_n === 1'b1 && (det_eq_valid !== 1'b0 || det_eq_sample !== 32'h0))
        fail($sformatf("idle channel shows det_eq_valid %b det_eq_sample %08h", det_eq_valid,
                       det_eq_sample));
      if (stream_request) begin
        stream_request = 1'b0;
        stream_active = 1'b1;
        stream_position = -1;
        first_valid_in = -1;
        first_valid_out = -1;
        drive_row(stream_start);
      end else begin
        drive_idle();
      end
    end

    level_valid_seen = (det_level_valid === 1'b1);
    level_ready_seen = (det_level_ready === 1'b1);
    level_seen = {det_level_last, det_level_index, det_level};
    -> chan_tick;
  end

  // ==========================================================================
  // Controller side: readback receiver and reset checks
  // ==========================================================================

  always @(posedge clk_ctrl) begin
    #(SAMPLE);
    ctrl_ticks++;
    if (rst_chan_n === 1'b0)
      chan_reset_ctrl_ticks++;
    else
      chan_release_ctrl_ticks++;
    if (rst_ctrl_n === 1'b1)
      ctrl_release_ticks++;

    if (checks_on) begin
      if ($isunknown({ctl_in_ready, ctl_out_valid}))
        fail("control output of the controller domain is unknown");
      if (ctl_out_valid === 1'b1 && $isunknown({ctl_out_first, ctl_out_data}))
        fail("ctl_out fields unknown while ctl_out_valid");
      if (rst_ctrl_n === 1'b0 && (ctl_in_ready !== 1'b0 || ctl_out_valid !== 1'b0))
        fail("controller port active during controller reset");
      if (ctrl_release_ticks <= 4 && ctl_in_ready !== 1'b0)
        fail("ctl_in_ready high within four cycles of the controller reset release");
      if (rst_chan_n === 1'b0 && chan_reset_ctrl_ticks >= 4 && ctl_in_ready !== 1'b0)
        fail("ctl_in_ready high while the channel is in reset");
      if (chan_release_ctrl_ticks < 64 && ctl_in_ready !== 1'b0)
        fail("ctl_in_ready high during the post-reset clear");
    end

    // readback word at the edge just passed
    if (checks_on && !ctrl_reset_touched) begin
      if (out_valid_seen && out_ready_seen) begin
        out_queue.push_back(out_seen);
        if (out_seen[16] && out_seen[13])
          cut_ticks = chan_reset_ctrl_ticks;
      end
      else if (out_valid_seen && ctl_out_valid !== 1'b1)
        fail("ctl_out_valid dropped without a transfer");
      else if (out_valid_seen && {ctl_out_first, ctl_out_data} !== out_seen)
        fail("ctl_out word changed while stalled");
    end
    ctrl_reset_touched = 1'b0;

    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (out_ready_mode)
      1:       ctl_out_ready = (ready_lfsr[2:0] != 3'b000) && (ready_lfsr[5:3] != 3'b111);
      2:       ctl_out_ready = 1'b0;
      default: ctl_out_ready = 1'b1;
    endcase

    out_valid_seen = (ctl_out_valid === 1'b1);
    out_ready_seen = (ctl_out_ready === 1'b1);
    out_seen = {ctl_out_first, ctl_out_data};
    ctrl_tick_time = $realtime;
    -> ctrl_tick;
  end

  // ==========================================================================
  // Packet helpers
  // ==========================================================================

  function automatic logic [15:0] write_header(input logic [7:0] address, input int count);
    return {2'b00, 1'b0, count[4:0], address};
  endfunction

  function automatic logic [15:0] read_header(input logic [7:0] address, input int count);
    return {2'b01, 1'b0, count[4:0], address};
  endfunction

  // offer one word; returns once it is accepted (or aborted)
  task automatic ctl_send(input logic [15:0] data, input logic first, input logic expect_blocked = 1'b0);
    logic ready_now;
    int   waited;
    int   resets;
    // A caller woken by the channel clock can fall between a controller edge
    // and its sample point, where the ready seen is already that of the next
    // edge, so it first waits for the sample point.
    if ($realtime != ctrl_tick_time)
      @(ctrl_tick);
    ctl_in_data = data;
    ctl_in_first = first;
    ctl_in_valid = 1'b1;
    waited = 0;
    forever begin
      ready_now = (ctl_in_ready === 1'b1);
      resets = ctrl_resets;
      if (expect_blocked && waited == 0 && ready_now)
        fail("ctl_in_ready high in the first cycle after a reset");
      @(ctrl_tick);
      if (ctl_abort)
        break;
      if (ready_now && resets == ctrl_resets && rst_ctrl_n === 1'b1)
        break;
      waited++;
      if (waited > 20000)
        abort($sformatf("word %04h never accepted", data));
    end
    ctl_in_valid = 1'b0;
    ctl_in_first = 1'b0;
  endtask

  task automatic wait_in_ready();
    int waited;
    waited = 0;
    repeat (4) @(ctrl_tick);
    while (ctl_in_ready !== 1'b1) begin
      @(ctrl_tick);
      waited++;
      if (waited > 20000)
        abort("ctl_in_ready never returns");
    end
  endtask

  task automatic receive(output logic [16:0] word);
    int waited;
    waited = 0;
    while (out_queue.size() == 0) begin
      @(ctrl_tick);
      waited++;
      if (ctl_abort) begin
        word = 17'h1ffff;
        return;
      end
      if (waited > 20000)
        abort("readback word missing");
    end
    word = out_queue.pop_front();
  endtask

  task automatic expect_queue_empty(input string where);
    while (out_queue.size() != 0) begin
      logic [16:0] word;
      word = out_queue.pop_front();
      fail($sformatf("unexpected readback word %b/%04h before %s", word[16], word[15:0], where));
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] data);
    expect_queue_empty("a write");
    ctl_send(write_header(address, 1), 1'b1);
    ctl_send(data, 1'b0);
    wait_in_ready();
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] data);
    logic [16:0] word;
    expect_queue_empty("a read");
    ctl_send(read_header(address, 1), 1'b1);
    receive(word);
    if (word !== {1'b1, 16'h8000 | {3'b000, 5'd1, address}})
      fail($sformatf("readback header %b/%04h for a read of %02h", word[16], word[15:0], address));
    receive(word);
    if (word[16] !== 1'b0)
      fail("readback data word with ctl_out_first set");
    data = word[15:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_chan_reset();
    #0.1;
    rst_chan_n = 1'b0;
    chan_reset_touched = 1'b1;
    chan_reset_ctrl_ticks = 0;
  endtask

  task automatic release_chan_reset();
    #0.1;
    rst_chan_n = 1'b1;
    chan_release_ctrl_ticks = 0;
    chan_release_chan_ticks = 0;
  endtask

  task automatic assert_ctrl_reset();
    #0.1;
    rst_ctrl_n = 1'b0;
    ctrl_reset_touched = 1'b1;
    ctrl_resets++;
    ctl_in_valid = 1'b0;
    out_queue.delete();
  endtask

  task automatic release_ctrl_reset();
    #0.1;
    rst_ctrl_n = 1'b1;
    ctrl_release_ticks = 0;
  endtask

  task automatic chan_reset_pulse(input int hold);
    assert_chan_reset();
    repeat (hold) @(chan_tick);
    release_chan_reset();
  endtask

  task automatic ctrl_reset_pulse(input int hold);
    assert_ctrl_reset();
    repeat (hold) begin
      @(ctrl_tick);
      ctrl_reset_touched = 1'b1;
      out_queue.delete();
    end
    release_ctrl_reset();
  endtask

  // The resets start high and fall once both synchronizers have filled, so
  // that every asynchronous reset sees a falling edge. Flops behind a clock
  // gate are otherwise never reset in simulation.
  task automatic power_on();
    int waited;
    repeat (3) @(ctrl_tick);
    rst_chan_n = 1'b0;
    rst_ctrl_n = 1'b0;
    chan_reset_touched = 1'b1;
    ctrl_reset_touched = 1'b1;
    #1;
    checks_on = 1'b1;
    repeat (8) @(ctrl_tick);
    @(chan_tick);
    release_chan_reset();
    @(ctrl_tick);
    release_ctrl_reset();
    waited = 0;
    while (ctl_in_ready !== 1'b1) begin
      @(ctrl_tick);
      waited++;
      if (waited > 5000)
        abort("ctl_in_ready never rises after power-on");
    end
  endtask

  // ==========================================================================
  // Program commands
  // ==========================================================================

  function automatic logic [31:0] fetch();
    fetch = commands[pc];
    pc++;
  endfunction

  function automatic logic [15:0] fetch_word();
    logic [31:0] word;
    word = fetch();
    return word[15:0];
  endfunction

  task automatic do_read(input logic [31:0] command);
    logic [7:0]  address;
    int          count;
    logic [16:0] word;
    logic [31:0] want;
    address = command[7:0];
    count = int'(command[12:8]);
    expect_queue_empty("a read");
    ctl_send(read_header(address, count), 1'b1, command[16]);
    if (command[17]) begin
      pc += count;
      return;
    end
    receive(word);
    if (word !== {1'b1, 16'h8000 | {3'b000, count[4:0], address}})
      fail($sformatf("readback header %b/%04h for a read of %0d words at %02h", word[16], word[15:0],
                     count, address));
    for (int index = 0; index < count; index++) begin
      want = fetch();
      receive(word);
      if (word[16] !== 1'b0 || (word[15:0] & want[31:16]) !== (want[15:0] & want[31:16]))
        fail($sformatf("register %02h reads %b/%04h, model %04h (mask %04h)", 8'(address + index),
                       word[16], word[15:0], want[15:0], want[31:16]));
    end
  endtask

  task automatic do_write(input logic [31:0] command);
    int count;
    count = int'(command[12:8]);
    expect_queue_empty("a write");
    ctl_send(write_header(command[7:0], count), 1'b1);
    for (int index = 0; index < count; index++)
      ctl_send(fetch_word(), 1'b0);
    wait_in_ready();
  endtask

  task automatic do_stream(input logic [31:0] command);
    stream_start = fetch();
    stream_length = fetch();
    repeat (32) @(chan_tick);
    stream_request = 1'b1;
    @(chan_tick);
    while (stream_request) @(chan_tick);
    if (!command[0])
      wait_stream();
  endtask

  task automatic wait_stream();
    while (stream_active) @(chan_tick);
    if (first_valid_in >= 0 && first_valid_out >= 0 && first_valid_out - first_valid_in != 6)
      fail($sformatf("sample-to-equalized latency %0d edges", first_valid_out - first_valid_in));
  endtask

  task automatic do_tables(input int tables);
    int waited;
    waited = 0;
    while (level_count < 256 * tables) begin
      @(chan_tick);
      waited++;
      if (waited > 40000)
        abort($sformatf("level table %0d incomplete: %0d levels received", tables, level_count));
    end
  endtask

  task automatic do_throughput(input logic [15:0] want_updates, input logic [15:0] want_cycles);
    logic [15:0] updates;
    logic [15:0] cycles;
    register_read(8'h09, updates);
    register_read(8'h0A, cycles);
    if (updates !== want_updates || cycles !== want_cycles)
      fail($sformatf("UPDATE_COUNT %0d EPOCH_CYCLES %0d, model %0d and %0d", updates, cycles,
                     want_updates, want_cycles));
    if (cycles == 0)
      fail("EPOCH_CYCLES is zero");
    else
      $display("FIGURE msample_per_s %0d", (int'(updates) * 140) / int'(cycles));
  endtask

  // channel reset once `after` words of a write are accepted
  task automatic do_write_chan_reset(input logic [31:0] command);
    int count;
    int after;
    int hold;
    logic [31:0] options;
    count = int'(command[12:8]);
    options = fetch();
    after = int'(options[15:0]);
    hold = int'(options[31:16]);
    expect_queue_empty("a write");
    pulse_done = 1'b1;
    ctl_send(write_header(command[7:0], count), 1'b1);
    for (int index = 0; index < count; index++) begin
      if (index == after) begin
        pulse_done = 1'b0;
        fork
          timed_chan_reset_pulse(hold);
        join_none
        #0.2;
      end
      ctl_send(fetch_word(), 1'b0);
    end
    while (!pulse_done) @(ctrl_tick);
    wait_in_ready();
  endtask

  // The forked pulse reports its end through a flag polled on clock ticks,
  // because wait fork loses its trigger in Verilator's split C++ output
  task automatic timed_chan_reset_pulse(input int hold);
    chan_reset_pulse(hold);
    pulse_done = 1'b1;
  endtask

  // controller reset while the next non-first word of a write is offered
  task automatic do_held_word(input logic [31:0] command);
    int count;
    int hold;
    logic [15:0] held;
    count = int'(command[12:8]);
    hold = fetch();
    expect_queue_empty("a write");
    ctl_send(write_header(command[7:0], count + 1), 1'b1);
    for (int index = 0; index < count - 1; index++)
      ctl_send(fetch_word(), 1'b0);
    held = fetch_word();
    ctl_in_data = held;
    ctl_in_first = 1'b0;
    ctl_in_valid = 1'b1;
    #0.1;
    rst_ctrl_n = 1'b0;
    ctrl_reset_touched = 1'b1;
    ctrl_resets++;
    out_queue.delete();
    repeat (hold) begin
      @(ctrl_tick);
      ctrl_reset_touched = 1'b1;
    end
    release_ctrl_reset();
    ctl_send(held, 1'b0, 1'b1);
    wait_in_ready();
  endtask

  task automatic do_raw(input logic [31:0] command);
    int sent;
    int answers;
    logic [16:0] word;
    logic [31:0] first_mask;
    logic [31:0] value;
    sent = fetch();
    answers = fetch();
    expect_queue_empty("a raw packet");
    for (int index = 0; index < sent; index++) begin
      value = fetch();
      ctl_send(value[15:0], value[16]);
    end
    for (int index = 0; index < answers; index++) begin
      first_mask = fetch();
      value = fetch();
      receive(word);
      if (word[16] !== first_mask[16] || (word[15:0] & first_mask[15:0]) !== (value[15:0] & first_mask[15:0]))
        fail($sformatf("readback word %0d is %b/%04h, model %b/%04h", index, word[16], word[15:0],
                       first_mask[16], value[15:0]));
    end
    repeat (8) @(ctrl_tick);
    expect_queue_empty("the end of a raw packet");
    wait_in_ready();
  endtask

  // reset of one domain at a phase of a register write or a status read
  logic transaction_done;
  logic [16:0] transaction_words [$];

  task automatic transaction(input int kind, input logic [15:0] value);
    logic [16:0] word;
    transaction_words.delete();
    if (kind == 0) begin
      ctl_send(write_header(8'h02, 1), 1'b1);
      if (!ctl_abort)
        ctl_send(value, 1'b0);
    end else begin
      ctl_send(read_header(8'h08, 5), 1'b1);
      while (!ctl_abort) begin
        receive(word);
        if (ctl_abort)
          break;
        transaction_words.push_back(word);
        if (transaction_words.size() > 1 && word[16])
          break;
        if (transaction_words.size() == 6)
          break;
      end
    end
    transaction_done = 1'b1;
  endtask

  task automatic check_cut_read(input logic [31:0] pre [5], input logic [31:0] post [5]);
    int data_words;
    logic [16:0] word;
    if (transaction_words.size() == 0) begin
      fail("no readback for a status read cut by a channel reset");
      return;
    end
    if (transaction_words[0] !== {1'b1, 16'h8508})
      fail($sformatf("readback header %b/%04h", transaction_words[0][16], transaction_words[0][15:0]));
    data_words = 0;
    for (int index = 1; index < transaction_words.size(); index++) begin
      word = transaction_words[index];
      if (word[16]) begin
        $display("status read cut by the channel reset after %0d words", data_words);
        if (word[15:0] !== {3'b101, 5'(5 - data_words), 8'(8 + data_words)})
          fail($sformatf("error header %04h after %0d words", word[15:0], data_words));
        // two synchronizer flops and the output register, then the transfer
        if (cut_ticks > 4)
          fail($sformatf("error header taken %0d controller edges after the channel reset", cut_ticks));
      end else begin
        if ((word[15:0] & pre[data_words][31:16]) !== (pre[data_words][15:0] & pre[data_words][31:16]) &&
            (word[15:0] & post[data_words][31:16]) !== (post[data_words][15:0] & post[data_words][31:16]))
          fail($sformatf("register %02h reads %04h during a channel reset, model %04h or %04h",
                         8 + data_words, word[15:0], pre[data_words][15:0], post[data_words][15:0]));
        data_words++;
      end
    end
  endtask

  task automatic do_reset_access(input logic [31:0] command);
    int domain;
    int kind;
    int phase;
    int hold;
    logic [15:0] value;
    logic [31:0] options;
    logic [31:0] pre [5];
    logic [31:0] post [5];
    logic        immediate;
    domain = int'(command[20]);
    kind = int'(command[16]);
    phase = int'(command[7:0]);
    options = fetch();
    hold = int'(options[31:16]);
    value = options[15:0];
    for (int index = 0; index < 5; index++)
      pre[index] = fetch();
    for (int index = 0; index < 5; index++)
      post[index] = fetch();
    expect_queue_empty("a reset access");

    transaction_done = 1'b0;
    ctl_abort = 1'b0;
    fork
      transaction(kind, value);
    join_none
    repeat (phase) @(ctrl_tick);
    if (domain == 0) begin
      ctl_abort = 1'b1;
      assert_ctrl_reset();
      while (!transaction_done) @(ctrl_tick);
      ctl_abort = 1'b0;
      repeat (hold) begin
        @(ctrl_tick);
        ctrl_reset_touched = 1'b1;
        out_queue.delete();
      end
      release_ctrl_reset();
      do_read({OP_READ, 8'h01, 8'h09, 8'h00});
    end else begin
      chan_reset_pulse(hold);
      immediate = transaction_done;
      while (!transaction_done) @(ctrl_tick);
      if (kind == 1)
        check_cut_read(pre, post);
      do_read({OP_READ, 7'h00, immediate, 8'h09, 8'h00});
    end
  endtask

  // convergence: mean |y - t| of the first and the last rows of a stream
  task automatic do_error_trend();
    int   first;
    int   rows;
    int   delay;
    int   gain;
    int   window;
    logic [31:0] options;
    real  early;
    real  late;
    first = fetch();
    rows = fetch();
    options = fetch();
    delay = int'(options[15:8]);
    gain = int'(options[7:0]);
    window = fetch();
    early = mean_error(first + 2, first + 2 + window, delay, gain);
    late = mean_error(first + rows - window, first + rows, delay, gain);
    $display("mean |e| over %0d rows at D=%0d: %0.2f at the start, %0.2f at the end", window, delay,
             early, late);
    if (!(late < 0.9 * early))
      fail("equalizer error does not fall during training");
  endtask

  function automatic real mean_error(input int low, input int high, input int delay, input int gain);
    int   total;
    int   count;
    logic [7:0] bits;
    logic [39:0] word;
    logic [39:0] previous;
    total = 0;
    count = 0;
    for (int row = low; row < high; row++) begin
      word = stimulus[row + 6 + delay];
      previous = stimulus[row + 5 + delay];
      bits = {word[36:33], previous[36:33]};
      for (int lane = 0; lane < 4; lane++) begin
        int pattern_total;
        int target;
        int sample;
        int error;
        pattern_total = 0;
        for (int j = 0; j < 5; j++)
          pattern_total += (bits[4 + lane - j] ? 1 : -1) * ((j == 0 || j == 4) ? 1 : 2);
        target = (pattern_total * gain) >>> 4;
        sample = int'($signed(observed[row + 6][8 * lane +: 8]));
        error = sample - target;
        total += error < 0 ? -error : error;
        count++;
      end
    end
    return real'(total) / real'(count);
  endfunction

  // ==========================================================================
  // TAPS from the reset taps: centre tap 256, taps past TAPS read zero
  // ==========================================================================

  task automatic find_taps();
    logic [15:0] value;
    int centre;
    centre = -1;
    for (int tap = 0; tap < 5 && centre < 0; tap++) begin
      register_write(TAP_INDEX, 16'(tap));
      register_read(TAP_VALUE, value);
      if (value == 16'd256)
        centre = tap;
      else if (value != 16'd0)
        fail($sformatf("lane 0 tap %0d reads %04h after reset", tap, value));
    end
    if (centre < 2)
      abort($sformatf("no centre tap of 256 found after reset (centre %0d)", centre));
    register_write(TAP_INDEX, 16'(2 * centre + 1));
    register_write(TAP_PRESET, 16'h0155);
    register_read(TAP_VALUE, value);
    if (value == 16'h0155)
      taps = 2 * centre + 2;
    else if (value == 16'h0000)
      taps = 2 * centre + 1;
    else
      abort($sformatf("probe of tap %0d reads %04h", 2 * centre + 1, value));
    register_write(TAP_PRESET, 16'h0000);
    register_write(TAP_INDEX, 16'h0000);
    $display("TAPS is %0d (centre tap %0d)", taps, centre);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Tests separated by commas run in turn, each from its own power-on, so
  // that the twelve runs of the bench can hold more than twelve tests.
  string test_list;
  string test_names [$];

  task automatic split_tests();
    int first;
    first = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list.getc(index) == ",") begin
        if (index == first)
          abort($sformatf("empty test name in +test=%s", test_list));
        test_names.push_back(test_list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endtask

  task automatic start_test();
    idle_level_ready = 1'b1;
    out_ready_mode = 0;
    test_mode = 1'b0;
    level_count = 0;
    level_total = 0;
  endtask

  task automatic load_vectors();
    string folder;
    for (int index = 0; index < 4; index++)
      commands[index] = 32'h0;
    folder = $sformatf("tests/cases/taps%0d", taps);
    $readmemh($sformatf("tests/cases/%s.stim", test_name), stimulus);
    $readmemh($sformatf("%s/%s.eq", folder, test_name), expected);
    $readmemh($sformatf("%s/%s.prog", folder, test_name), commands);
    $readmemh($sformatf("%s/%s.lvl", folder, test_name), levels);
    if (commands[0][31:24] != OP_BEGIN || commands[0][7:0] != 8'(taps))
      abort($sformatf("no vectors for test %s at TAPS %0d; run model/gen_vectors.py --taps %0d",
                      test_name, taps, taps));
  endtask

  task automatic run_program();
    logic [31:0] command;
    logic [31:0] argument;
    int          edge_wanted;
    pc = 0;
    command = fetch();
    level_total = 256 * int'(fetch());
    forever begin
      command = fetch();
      case (command[31:24])
        OP_WRITE:            do_write(command);
        OP_READ:             do_read(command);
        OP_STREAM:           do_stream(command);
        OP_STREAM_WAIT:      wait_stream();
        OP_WAIT_EDGE: begin
          edge_wanted = fetch();
          if (!stream_active || stream_position >= edge_wanted)
            fail($sformatf("stream already past edge %0d", edge_wanted));
          while (stream_active && stream_position < edge_wanted - 1) @(chan_tick);
        end
        OP_TABLES:           do_tables(fetch());
        OP_IDLE:             repeat (fetch()) @(chan_tick);
        OP_CHAN_RESET:       chan_reset_pulse(fetch());
        OP_CTRL_RESET:       ctrl_reset_pulse(fetch());
        OP_LEVEL_READY:      idle_level_ready = command[0];
        OP_OUT_READY:        out_ready_mode = int'(command[1:0]);
        OP_THROUGHPUT: begin
          argument = fetch();
          do_throughput(argument[15:0], fetch_word());
        end
        OP_WRITE_CHAN_RESET: do_write_chan_reset(command);
        OP_RESET_ACCESS:     do_reset_access(command);
        OP_HELD_WORD:        do_held_word(command);
        OP_RAW:              do_raw(command);
        OP_CHECK_BEFORE: begin
          edge_wanted = fetch();
          if (!stream_active || stream_position >= edge_wanted)
            fail($sformatf("channel not ready before stream edge %0d", edge_wanted));
        end
        OP_ERROR_TREND:      do_error_trend();
        OP_TEST_MODE:        test_mode = command[0];
        OP_END:              return;
        default:             abort($sformatf("bad program word %08h at %0d", command, pc - 1));
      endcase
    end
  endtask

  initial begin
    errors = 0;
    chan_ticks = 0;
    ctrl_ticks = 0;
    ctrl_tick_time = -1.0;
    checks_on = 1'b0;
    idle_level_ready = 1'b1;
    out_ready_mode = 0;
    ready_lfsr = 16'hace1;
    junk_lfsr = 32'h1234_5678;
    stream_request = 1'b0;
    stream_active = 1'b0;
    stream_start = 0;
    stream_length = 0;
    stream_position = 0;
    first_valid_in = -1;
    first_valid_out = -1;
    chan_reset_touched = 1'b0;
    ctrl_reset_touched = 1'b0;
    chan_reset_ctrl_ticks = 0;
    cut_ticks = 0;
    chan_release_ctrl_ticks = 1000;
    chan_release_chan_ticks = 1000;
    ctrl_release_ticks = 1000;
    level_count = 0;
    level_total = 0;
    level_valid_seen = 1'b0;
    level_ready_seen = 1'b0;
    level_seen = '0;
    out_valid_seen = 1'b0;
    out_ready_seen = 1'b0;
    out_seen = '0;
    ctl_abort = 1'b0;
    ctrl_resets = 0;
    transaction_done = 1'b0;
    rst_chan_n = 1'b1;
    rst_ctrl_n = 1'b1;
    fe_sample = '0;
    fe_valid = 1'b0;
    det_decision = '0;
    det_decision_valid = 1'b0;
    det_level_ready = 1'b1;
    ctl_in_data = '0;
    ctl_in_first = 1'b0;
    ctl_in_valid = 1'b0;
    ctl_out_ready = 1'b1;
    test_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_list))
      abort("no +test=NAME given");
    split_tests();

    foreach (test_names[index]) begin
      test_name = test_names[index];
      $display("test %s, clk_chan period %0.4f ns", test_name, chan_period);
      start_test();
      power_on();
      find_taps();
      load_vectors();
      run_program();

      repeat (400) @(chan_tick);
      if (level_count != level_total)
        fail($sformatf("%0d levels received, model %0d", level_count, level_total));
      expect_queue_empty("the end");
    end
    $display("FIGURE cycles %0d", chan_ticks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
