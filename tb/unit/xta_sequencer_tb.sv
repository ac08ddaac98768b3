// Unit testbench of the sequencer in both roles, with the top's port registers modelled.
`timescale 1ns / 1ps

module xta_sequencer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SETTINGS AND CONTROL
  logic [1:0]  reg_pair = '0;
  logic        reg_role = 1'b0;
  logic [3:0]  reg_mask = '0;
  logic [3:0]  reg_shots = '0;
  logic [15:0] reg_delay = '0;
  logic [15:0] reg_interval = '0;
  logic [11:0] reg_threshold = '0;
  logic [15:0] reg_trig_limit = '0;
  logic        meas_start = 1'b0;
  logic        meas_abort = 1'b0;

  // DEVICE UNDER TEST
  logic        meas_active;
  logic        meas_incomplete;
  logic        meas_role;
  logic [3:0]  meas_shots;
  logic [15:0] trig_cross;
  logic [15:0] trig_half;
  logic [3:0]  pair_enable;
  logic [3:0]  pulse_fire;
  logic        pulse_phase;
  logic [3:0]  win_valid;
  logic [1:0]  win_lane;
  logic        win_phase;
  logic        win_first;
  logic        win_last;
  logic [3:0]  chan_arm;
  logic [3:0]  chan_transform;
  logic [3:0]  chan_abort;
  logic [3:0]  chan_busy;
  logic        bin_req;
  logic [1:0]  bin_channel;
  logic [10:0] bin_index;
  logic        readout;
  logic [3:0]  channel_buf;
  logic [1:0]  buf_free;
  logic        fill_done = 1'b0;
  logic        fill_buf = 1'b0;
  logic [1:0]  fill_channel = '0;
  logic [2:0]  seq_state;
  logic [15:0] seq_trig_count;
  logic [15:0] seq_xform_cycles;
  logic        seq_last_incomplete;
  logic        seq_last_abort;
  logic        seq_busy;

  xta_sequencer u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_pair            (reg_pair),
    .reg_role            (reg_role),
    .reg_mask            (reg_mask),
    .reg_shots           (reg_shots),
    .reg_delay           (reg_delay),
    .reg_interval        (reg_interval),
    .reg_trig_limit      (reg_trig_limit),
    .meas_start          (meas_start),
    .meas_abort          (meas_abort),
    .meas_active         (meas_active),
    .meas_incomplete     (meas_incomplete),
    .meas_role           (meas_role),
    .meas_shots          (meas_shots),
    .trig_cross          (trig_cross),
    .trig_half           (trig_half),
    .pair_enable         (pair_enable),
    .pulse_fire          (pulse_fire),
    .pulse_phase         (pulse_phase),
    .win_valid           (win_valid),
    .win_lane            (win_lane),
    .win_phase           (win_phase),
    .win_first           (win_first),
    .win_last            (win_last),
    .chan_arm            (chan_arm),
    .chan_transform      (chan_transform),
    .chan_abort          (chan_abort),
    .chan_busy           (chan_busy),
    .bin_req             (bin_req),
    .bin_channel         (bin_channel),
    .bin_index           (bin_index),
    .readout             (readout),
    .channel_buf         (channel_buf),
    .buf_free            (buf_free),
    .fill_done           (fill_done),
    .fill_buf            (fill_buf),
    .fill_channel        (fill_channel),
    .seq_state           (seq_state),
    .seq_trig_count      (seq_trig_count),
    .seq_xform_cycles    (seq_xform_cycles),
    .seq_last_incomplete (seq_last_incomplete),
    .seq_last_abort      (seq_last_abort),
    .busy                (seq_busy)
  );

  int errors = 0;

  // PIN REGISTERS AND TRIGGER FLAGS
  // The flags follow the specification's own wording, which the top
  // implements in a different form.
  logic [47:0] pin [4];
  logic [47:0] input_word [4];
  logic [3:0]  cross_flags [4];
  logic [3:0]  half_flags [4];

  function automatic void word_flags(input logic [47:0] word, input logic [11:0] previous,
                                     input logic [11:0] threshold, output logic [3:0] crossing,
                                     output logic [3:0] half);
    int previous_sample;
    int sample;
    int t;
    t = int'(threshold);
    previous_sample = int'(previous);
    for (int k = 0; k < 4; k++) begin
      sample = int'(word[12*k +: 12]);
      crossing[k] = (sample > t) && (previous_sample <= t);
      half[k]  = (2 * (t - previous_sample)) < (sample - previous_sample);
      previous_sample = sample;
    end
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pair_enable[i]) begin
        logic [3:0] c;
        logic [3:0] h;
        word_flags(pin[i], input_word[i][47:36], reg_threshold, c, h);
        input_word[i]  <= pin[i];
        cross_flags[i] <= c;
        half_flags[i]  <= h;
      end
    end
  end

  assign trig_cross = {cross_flags[3], cross_flags[2], cross_flags[1], cross_flags[0]};
  assign trig_half  = {half_flags[3], half_flags[2], half_flags[1], half_flags[0]};

  // PARTITION PORT REGISTERS
  logic [3:0]  port_window = '0;
  logic [1:0]  port_lane;
  logic        port_phase;
  logic        port_first;
  logic        port_last;
  logic [3:0]  port_arm = '0;
  logic [3:0]  port_transform = '0;
  logic [3:0]  port_abort = '0;

  always @(posedge clk) begin
    port_window    <= win_valid;
    port_lane      <= win_lane;
    port_phase     <= win_phase;
    port_first     <= win_first;
    port_last      <= win_last;
    port_arm       <= chan_arm;
    port_transform <= chan_transform;
    port_abort     <= chan_abort;
  end

  // CHANNEL BUSY MODEL
  // Busy as the sequencer sees it: window busy from two cycles after the
  // port strobe to its last write, transform busy for a channel-specific time.
  int window_busy_end [4];
  int xform_busy_start [4];
  int xform_busy_end [4];
  int xform_length [4] = '{700, 707, 714, 721};
  int transform_seen;
  int expected_xform_cycles;

  initial begin
    for (int i = 0; i < 4; i++) begin
      window_busy_end[i]  = -1;
      xform_busy_start[i] = -1;
      xform_busy_end[i]   = -1;
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (port_window[i]) begin
        window_busy_end[i] = cycle + 262;
      end
      if (chan_transform[i]) begin
        xform_busy_start[i] = cycle + 3;
        xform_busy_end[i]   = cycle + 2 + xform_length[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chan_busy[i] = (cycle <= window_busy_end[i])
                     || (cycle >= xform_busy_start[i] && cycle <= xform_busy_end[i]);
    end
  end

  // RESULT BUFFER MODEL
  // A filled buffer is taken two cycles after fill_done and drains for a
  // long time, so readout has to wait for a free buffer.
  localparam int DRAIN_CYCLES = 1500;
  localparam int FILL_LATENCY = 30;

  int buffer_taken [2] = '{-1, -1};
  int buffer_free_at [2] = '{0, 0};
  logic buffer_filling [2] = '{1'b0, 1'b0};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_free[b] = (cycle >= buffer_free_at[b]) && !(buffer_taken[b] >= 0 && cycle >= buffer_taken[b]);
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (buffer_taken[b] >= 0 && cycle >= buffer_taken[b]) begin
        buffer_taken[b]   = -1;
        buffer_free_at[b] = cycle + DRAIN_CYCLES;
      end
    end
    if (fill_done) begin
      buffer_taken[fill_buf]   = cycle + 2;
      buffer_filling[fill_buf] = 1'b0;
    end
  end

  // READOUT MONITOR
  int   read_expected_index;
  int   read_channel_now;
  int   read_done_mask;
  int   fill_due [$];
  int   fill_due_channel [$];
  int   fill_due_buf [$];
  int   fills_seen;
  logic flush_reads;

  always @(posedge clk) begin
    if (flush_reads) begin
      fill_due.delete();
      fill_due_channel.delete();
      fill_due_buf.delete();
    end else if (bin_req) begin
      if (bin_index == 11'd0) begin
        int b;
        b = int'(channel_buf[bin_channel]);
        if (read_expected_index != 0 || read_channel_now >= 0 && int'(bin_channel) <= read_channel_now) begin
          $display("ERROR: %0d readout of channel %0d out of order", cycle, bin_channel);
          errors++;
        end
        if (!reg_mask[bin_channel]) begin
          $display("ERROR: %0d readout of disabled channel %0d", cycle, bin_channel);
          errors++;
        end
        if (!buf_free[b] || buffer_filling[b]) begin
          $display("ERROR: %0d channel %0d fills buffer %0d, which is not free", cycle, bin_channel, b);
          errors++;
        end
        buffer_filling[b] = 1'b1;
        read_channel_now = int'(bin_channel);
      end
      if (int'(bin_index) != read_expected_index || int'(bin_channel) != read_channel_now) begin
        $display("ERROR: %0d bin %0d of channel %0d, expected bin %0d", cycle, bin_index, bin_channel,
                 read_expected_index);
        errors++;
      end
      if (bin_index == 11'd1024) begin
        read_expected_index = 0;
        read_done_mask |= 1 << bin_channel;
        fill_due.push_back(cycle + FILL_LATENCY);
        fill_due_channel.push_back(int'(bin_channel));
        fill_due_buf.push_back(int'(channel_buf[bin_channel]));
      end else begin
        read_expected_index++;
      end
    end
  end

  always @(negedge clk) begin
    fill_done = 1'b0;
    if (fill_due.size() > 0 && fill_due[0] == cycle) begin
      fill_done    = 1'b1;
      fill_buf     = fill_due_buf[0][0];
      fill_channel = 2'(fill_due_channel[0]);
      void'(fill_due.pop_front());
      void'(fill_due_channel.pop_front());
      void'(fill_due_buf.pop_front());
      fills_seen++;
    end
  end

  // EVENT LOG
  int pulse_cycles [$];
  int pulse_phases [$];
  int window_cycles [$];
  int window_attrs [$];      // lane, phase, first, last packed as 5 bits
  int transform_cycles [$];
  int abort_cycles [$];
  int incomplete_cycles [$];
  int arm_rise;
  int arm_fall;
  int active_fall;

  always @(posedge clk) begin
    if (pulse_fire != '0) begin
      if (pulse_fire != (4'b0001 << reg_pair)) begin
        $display("ERROR: %0d pulse_fire %b for pair %0d", cycle, pulse_fire, reg_pair);
        errors++;
      end
      pulse_cycles.push_back(cycle);
      pulse_phases.push_back(int'(pulse_phase));
    end
    if (port_window != '0) begin
      if (port_window != reg_mask) begin
        $display("ERROR: %0d window on %b, mask %b", cycle, port_window, reg_mask);
        errors++;
      end
      if (port_arm != reg_mask) begin
        $display("ERROR: %0d window with arm %b", cycle, port_arm);
        errors++;
      end
      window_cycles.push_back(cycle);
      window_attrs.push_back({port_lane, port_phase, port_first, port_last});
    end
    if (port_transform != '0) begin
      if (port_transform != reg_mask) begin
        $display("ERROR: %0d transform on %b, mask %b", cycle, port_transform, reg_mask);
        errors++;
      end
      transform_cycles.push_back(cycle);
    end
    if (port_abort != '0) begin
      abort_cycles.push_back(cycle);
    end
    if (meas_incomplete) begin
      incomplete_cycles.push_back(cycle);
    end
    if (port_arm != '0 && arm_rise < 0) begin
      arm_rise = cycle;
    end
    if (port_arm == '0 && arm_rise >= 0 && arm_fall < 0) begin
      arm_fall = cycle;
    end
    if (!meas_active && active_fall < 0 && cycle > 0) begin
      active_fall = cycle;
    end
  end

  // REMOTE ROLE MODEL
  // Works on the words in the input registers and predicts every window.
  int   model_on;
  int   model_listen_from;
  int   model_counts [2];
  int   model_triggers;
  int   model_done;
  int   model_incomplete;
  int   expected_windows [$];
  int   expected_attrs [$];

  always @(posedge clk) begin
    if (model_on != 0 && model_done == 0 && cycle >= model_listen_from) begin
      logic [3:0] c;
      logic [3:0] h;
      int lane;
      int half;
      int shots;
      c = cross_flags[reg_pair];
      h = half_flags[reg_pair];
      shots = 1 << reg_shots;
      if (c != '0) begin
        lane = c[0] ? 0 : c[1] ? 1 : c[2] ? 2 : 3;
        half = int'(h[lane]);
        model_triggers++;
        if (model_counts[half] < shots) begin
          if (reg_trig_limit != 0 && model_triggers == int'(reg_trig_limit)
              && !(model_counts[half] == shots - 1 && model_counts[1 - half] == shots)) begin
            model_incomplete = cycle;
            model_done = 1;
          end else begin
            expected_windows.push_back(cycle + 1);
            expected_attrs.push_back({2'(lane), 1'(half), model_counts[half] == 0, model_counts[half] == shots - 1});
            model_counts[half]++;
            model_listen_from = cycle + 268;
            if (model_counts[0] == shots && model_counts[1] == shots) begin
              model_done = 1;
            end
          end
        end else if (reg_trig_limit != 0 && model_triggers == int'(reg_trig_limit)) begin
          model_incomplete = cycle;
          model_done = 1;
        end
      end
    end
  end

  // STIMULUS
  localparam int PLAN_LENGTH = 20000;

  logic [47:0] plan [4][PLAN_LENGTH];
  int          plan_base;

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (cycle - plan_base >= 0 && cycle - plan_base < PLAN_LENGTH) begin
        pin[i] = plan[i][cycle - plan_base];
      end else begin
        pin[i] = {4{12'd100}};
      end
    end
  end

  function automatic void plan_sample(int pair, int position, int value);
    int word;
    int lane;
    word = position / 4;
    lane = position % 4;
    if (word >= 0 && word < PLAN_LENGTH) begin
      plan[pair][word][12*lane +: 12] = 12'(value);
    end
  endfunction

  task automatic plan_quiet(int threshold);
    for (int i = 0; i < 4; i++) begin
      for (int w = 0; w < PLAN_LENGTH; w++) begin
        for (int k = 0; k < 4; k++) begin
          plan[i][w][12*k +: 12] = 12'(threshold - 200 - $urandom_range(100));
        end
      end
    end
  endtask

  // A crossing at word w, lane k, in the first (f = 1) or second half.
  // The signal then stays above the threshold for the given samples.
  task automatic plan_crossing(int pair, int w, int k, int first_half, int threshold, int length = 20);
    int position;
    position = 4 * w + k;
    if (first_half != 0) begin
      plan_sample(pair, position - 1, threshold - 5);
      plan_sample(pair, position, threshold + 100);
    end else begin
      plan_sample(pair, position - 1, threshold - 100);
      plan_sample(pair, position, threshold + 20);
    end
    for (int j = 1; j < length; j++) begin
      plan_sample(pair, position + j, threshold + 300);
    end
  endtask

  task automatic reset_logs();
    pulse_cycles.delete();
    pulse_phases.delete();
    window_cycles.delete();
    window_attrs.delete();
    transform_cycles.delete();
    abort_cycles.delete();
    incomplete_cycles.delete();
    expected_windows.delete();
    expected_attrs.delete();
    arm_rise = -1;
    arm_fall = -1;
    active_fall = -1;
    read_expected_index = 0;
    read_channel_now = -1;
    read_done_mask = 0;
    fills_seen = 0;
    model_on = 0;
    model_done = 0;
    model_incomplete = -1;
    model_triggers = 0;
    model_counts[0] = 0;
    model_counts[1] = 0;
  endtask

  task automatic start_measurement(int role, int pair, int mask, int shots, int delay,
                                   int interval, int threshold, int limit);
    reset_logs();
    @(negedge clk);
    reg_role       = 1'(role);
    reg_pair       = 2'(pair);
    reg_mask       = 4'(mask);
    reg_shots      = 4'(shots);
    reg_delay      = 16'(delay);
    reg_interval   = 16'(interval);
    reg_threshold  = 12'(threshold);
    reg_trig_limit = 16'(limit);
    meas_start     = 1'b1;
    if (role != 0) begin
      model_on          = 1;
      model_listen_from = cycle + 4;
    end
    @(negedge clk);
    meas_start = 1'b0;
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (meas_active && cycle - start < limit) begin
      @(negedge clk);
    end
    if (meas_active) begin
      $display("ERROR: %0d measurement still active after %0d cycles", cycle, limit);
      errors++;
    end
    repeat (40) @(negedge clk);
  endtask

  task automatic check_equal(string what, int got, int want);
    if (got != want) begin
      $display("ERROR: %s is %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  // Main role: pulses, windows D cycles after, intervals, phases, flags
  task automatic check_main(int shots, int delay, int interval);
    int count;
    int effective_delay;
    int period;
    count = 1 << shots;
    effective_delay = (delay == 0) ? 1 : delay;
    period = (interval > effective_delay + 268) ? interval : effective_delay + 268;
    check_equal("pulses", pulse_cycles.size(), 2 * count);
    check_equal("windows", window_cycles.size(), 2 * count);
    for (int s = 0; s < pulse_cycles.size() && s < window_cycles.size(); s++) begin
      int phase;
      int index;
      phase = s / count;
      index = s % count;
      check_equal($sformatf("pulse_phase of shot %0d", s), pulse_phases[s], phase);
      // The port carries the window strobe one cycle after the input
      // register held the first word, which is D cycles after the pulse.
      check_equal($sformatf("window cycle of shot %0d", s), window_cycles[s], pulse_cycles[s] + effective_delay + 1);
      check_equal($sformatf("window flags of shot %0d", s), window_attrs[s],
                  {2'd0, 1'(phase), index == 0, index == count - 1});
      if (s > 0) begin
        check_equal($sformatf("interval before shot %0d", s), pulse_cycles[s] - pulse_cycles[s-1], period);
      end
    end
  endtask

  // Transform after the last window, then readout of every enabled channel
  task automatic check_tail(int mask);
    int slowest;
    check_equal("transform strobes", transform_cycles.size(), 1);
    if (transform_cycles.size() == 1 && window_cycles.size() > 0) begin
      if (transform_cycles[0] < window_cycles[window_cycles.size() - 1] + 268) begin
        $display("ERROR: transform at %0d, before the last window's writes", transform_cycles[0]);
        errors++;
      end
      check_equal("arm fall", arm_fall, transform_cycles[0]);
    end
    slowest = 0;
    for (int i = 0; i < 4; i++) begin
      if (mask[i] && xform_length[i] > slowest) begin
        slowest = xform_length[i];
      end
    end
    check_equal("transform cycles", int'(seq_xform_cycles), slowest + 3);
    check_equal("channels read", read_done_mask, mask);
    check_equal("fills", fills_seen, $countones(mask));
    check_equal("state", int'(seq_state), 0);
  endtask

  task automatic check_remote();
    check_equal("windows", window_cycles.size(), expected_windows.size());
    for (int s = 0; s < window_cycles.size() && s < expected_windows.size(); s++) begin
      check_equal($sformatf("cycle of window %0d", s), window_cycles[s], expected_windows[s]);
      check_equal($sformatf("flags of window %0d", s), window_attrs[s], expected_attrs[s]);
    end
    check_equal("trigger count", int'(seq_trig_count), model_triggers);
    check_equal("pulses", pulse_cycles.size(), 0);
  endtask

  initial begin
    #5ms;
    $display("FAIL xta_sequencer_tb: time-out");
    $finish;
  end

  initial begin
    flush_reads = 1'b0;
    plan_base = 0;
    for (int i = 0; i < 4; i++) begin
      pin[i] = '0;
      input_word[i] = '0;
      cross_flags[i] = '0;
      half_flags[i] = '0;
    end
    reset_logs();
    plan_quiet(100);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // MAIN ROLE, INTERVAL FROM THE DELAY
    start_measurement(0, 2, 4'b0101, 1, 5, 0, 0, 0);
    wait_idle(30000);
    check_main(1, 5, 0);
    check_tail(4'b0101);
    check_equal("arm rise before first window", int'(arm_rise < window_cycles[0]), 1);
    check_equal("last incomplete", int'(seq_last_incomplete), 0);
    check_equal("last abort", int'(seq_last_abort), 0);

    // MAIN ROLE, LONG INTERVAL, ALL CHANNELS SHARE TWO BUFFERS
    start_measurement(0, 0, 4'b1111, 2, 40, 1000, 0, 0);
    wait_idle(40000);
    check_main(2, 40, 1000);
    check_tail(4'b1111);

    // MAIN ROLE, DELAY 0 ACTS AS 1, ONE SHOT PER PHASE
    start_measurement(0, 3, 4'b1000, 0, 0, 300, 0, 0);
    wait_idle(20000);
    check_main(0, 0, 300);
    check_tail(4'b1000);

    // MAIN ROLE, INTERVAL JUST OVER THE MINIMUM
    start_measurement(0, 1, 4'b0010, 1, 100, 369, 0, 0);
    wait_idle(20000);
    check_main(1, 100, 369);

    // MAIN ROLE ABORTED DURING AVERAGING
    start_measurement(0, 1, 4'b0011, 3, 10, 0, 0, 0);
    repeat (1000) @(negedge clk);
    meas_abort = 1'b1;
    @(negedge clk);
    meas_abort = 1'b0;
    repeat (3000) @(negedge clk);
    check_equal("active after abort", int'(meas_active), 0);
    check_equal("last abort", int'(seq_last_abort), 1);
    check_equal("abort strobes", abort_cycles.size(), 1);
    check_equal("transforms after abort", transform_cycles.size(), 0);
    check_equal("arm after abort", int'(port_arm), 0);
    if (pulse_cycles.size() > 0 && pulse_cycles[pulse_cycles.size() - 1] > abort_cycles[0]) begin
      $display("ERROR: pulse after abort");
      errors++;
    end
    check_equal("pulses before abort", pulse_cycles.size(), 4);

    // REMOTE ROLE, EVERY LANE AND BOTH HALVES
    plan_base = cycle + 2;
    plan_quiet(2000);
    begin
      int w;
      w = 30;
      // half 1 (first-half crossings) in lanes 0 to 3, then half 0
      for (int k = 0; k < 4; k++) begin
        plan_crossing(1, w, k, 1, 2000);
        // ignored inside the window and the 12 cycles after it
        plan_crossing(1, w + 100, (k + 1) % 4, 0, 2000);
        plan_crossing(1, w + 267, k, 0, 2000, 4);
        w += 268;
      end
      // half 1 is full: counted, no window, no hold-off
      plan_crossing(1, w, 2, 1, 2000);
      w += 40;
      for (int k = 0; k < 4; k++) begin
        plan_crossing(1, w, 3 - k, 0, 2000);
        w += 300;
      end
      // crossings on another pair never trigger
      for (int j = 0; j < 20; j++) begin
        plan_crossing(2, 30 + 150 * j, j % 4, j % 2, 2000);
      end
    end
    start_measurement(1, 1, 4'b0110, 2, 0, 0, 2000, 0);
    wait_idle(30000);
    check_remote();
    check_tail(4'b0110);
    check_equal("model done", model_done, 1);

    // REMOTE ROLE, TWO CROSSINGS IN ONE WORD, WINDOW AT THE FIRST
    plan_base = cycle + 2;
    plan_quiet(1000);
    begin
      int w;
      w = 20;
      for (int j = 0; j < 2; j++) begin
        plan_sample(0, 4 * w, 800);
        plan_sample(0, 4 * w + 1, 1050);
        plan_sample(0, 4 * w + 2, 900);
        plan_sample(0, 4 * w + 3, 1300);
        w += 300;
      end
      plan_crossing(0, w, 0, 0, 1000);
      plan_crossing(0, w + 300, 3, 1, 1000);
      plan_crossing(0, w + 600, 1, 1, 1000);
    end
    start_measurement(1, 0, 4'b1001, 1, 0, 0, 1000, 0);
    wait_idle(30000);
    check_remote();
    check_tail(4'b1001);

    // REMOTE ROLE, TRIGGER LIMIT RUNS OUT
    plan_base = cycle + 2;
    plan_quiet(3000);
    for (int j = 0; j < 8; j++) begin
      plan_crossing(3, 30 + 300 * j, j % 4, 0, 3000);
    end
    start_measurement(1, 3, 4'b0001, 2, 0, 0, 3000, 6);
    wait_idle(10000);
    check_remote();
    check_equal("incomplete strobes", incomplete_cycles.size(), 1);
    if (incomplete_cycles.size() == 1) begin
      check_equal("incomplete cycle", incomplete_cycles[0], model_incomplete + 1);
    end
    check_equal("trigger count", int'(seq_trig_count), 6);
    check_equal("transforms", transform_cycles.size(), 0);
    check_equal("last incomplete", int'(seq_last_incomplete), 1);
    check_equal("abort strobes", abort_cycles.size(), 1);
    check_equal("readouts", read_done_mask, 0);

    // REMOTE ROLE, THE LAST ALLOWED TRIGGER COMPLETES THE RECORD
    plan_base = cycle + 2;
    plan_quiet(3000);
    plan_crossing(0, 30, 1, 0, 3000);
    plan_crossing(0, 330, 2, 1, 3000);
    start_measurement(1, 0, 4'b0100, 0, 0, 0, 3000, 2);
    wait_idle(20000);
    check_remote();
    check_equal("incomplete strobes", incomplete_cycles.size(), 0);
    check_tail(4'b0100);

    // ABORT DURING READOUT
    start_measurement(0, 0, 4'b0011, 0, 3, 0, 0, 0);
    begin
      int start;
      start = cycle;
      while (!(bin_req && bin_index == 11'd200) && cycle - start < 20000) begin
        @(negedge clk);
      end
      check_equal("readout reached before abort", int'(bin_req), 1);
    end
    meas_abort = 1'b1;
    @(negedge clk);
    meas_abort = 1'b0;
    flush_reads = 1'b1;
    @(negedge clk);
    flush_reads = 1'b0;
    repeat (20) @(negedge clk);
    check_equal("active after abort", int'(meas_active), 0);
    check_equal("requests after abort", int'(bin_req), 0);
    check_equal("claims after abort", int'(u_dut.claimed), 0);
    check_equal("sequencer busy after abort", int'(seq_busy), 0);

    if (errors == 0) begin
      $display("PASS xta_sequencer_tb");
    end else begin
      $display("FAIL xta_sequencer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
