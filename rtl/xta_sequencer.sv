// Measurement sequencer for shots, triggers, windows, transforms and readout.
module xta_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  reg_pair,
  input  logic        reg_role,
  input  logic [3:0]  reg_mask,
  input  logic [3:0]  reg_shots,
  input  logic [15:0] reg_delay,
  input  logic [15:0] reg_interval,
  input  logic [15:0] reg_trig_limit,

  input  logic        meas_start,
  input  logic        meas_abort,
  output logic        meas_active,
  output logic        meas_incomplete,
  output logic        meas_role,
  output logic [3:0]  meas_shots,

  input  logic [15:0] trig_cross,      // pair i in bits 4i+3:4i
  input  logic [15:0] trig_half,
  output logic [3:0]  pair_enable,     // input registers in use

  output logic [3:0]  pulse_fire,
  output logic        pulse_phase,

  output logic [3:0]  win_valid,       // combinational, one cycle ahead of the ports
  output logic [1:0]  win_lane,
  output logic        win_phase,
  output logic        win_first,
  output logic        win_last,
  output logic [3:0]  chan_arm,
  output logic [3:0]  chan_transform,
  output logic [3:0]  chan_abort,
  input  logic [3:0]  chan_busy,

  output logic        bin_req,
  output logic [1:0]  bin_channel,
  output logic [10:0] bin_index,
  output logic        readout,
  output logic [3:0]  channel_buf,
  input  logic [1:0]  buf_free,
  input  logic        fill_done,
  input  logic        fill_buf,
  input  logic [1:0]  fill_channel,

  output logic [2:0]  seq_state,
  output logic [15:0] seq_trig_count,
  output logic [15:0] seq_xform_cycles,
  output logic        seq_last_incomplete,
  output logic        seq_last_abort,
  output logic        busy
);

  // Trigger hold-off after a window: 256 window cycles plus 12 for the
  // averaging writes, counted from the cycle after the strobe.
  localparam logic [8:0]  GUARD_WINDOW = 9'd267;
  localparam logic [8:0]  GUARD_START  = 9'd2;
  // Busy needs a few cycles to come back from the partitions.
  localparam logic [15:0] XFORM_MIN    = 16'd12;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    AVERAGE,
    DRAIN,
    TRANSFORM,
    READOUT
  } state_t;

  state_t state;

  // MEASUREMENT SETTINGS
  logic        role;
  logic [1:0]  pair;
  logic [3:0]  mask;
  logic [3:0]  shots;
  logic [8:0]  last_index;      // N - 1
  logic [15:0] delay;           // D, with 0 taken as 1
  logic [15:0] interval_last;   // PRI - 1
  logic [16:0] span_last;       // D + 267
  logic [16:0] period_last;     // max(PRI, D + 268) - 1
  logic        limit_on;

  logic [15:0] delay_eff;

  assign delay_eff = (reg_delay == '0) ? 16'd1 : reg_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      role          <= 1'b0;
      pair          <= '0;
      mask          <= '0;
      shots         <= '0;
      last_index    <= '0;
      delay         <= 16'd1;
      interval_last <= '0;
      span_last     <= '0;
      limit_on      <= 1'b0;
    end else if (meas_start && state == IDLE) begin
      role          <= reg_role;
      pair          <= reg_pair;
      mask          <= reg_mask;
      shots         <= reg_shots;
      last_index    <= 9'((10'd1 << reg_shots) - 10'd1);
      delay         <= delay_eff;
      interval_last <= (reg_interval == '0) ? 16'd0 : reg_interval - 16'd1;
      span_last     <= {1'b0, delay_eff} + 17'd267;
      limit_on      <= (reg_trig_limit != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= '0;
    end else if (state == SETUP) begin
      period_last <= ({1'b0, interval_last} > span_last) ? {1'b0, interval_last} : span_last;
    end
  end

  assign meas_role  = role;
  assign meas_shots = shots;

  // TRIGGER DETECTION
  // The flags arrive late from the comparisons behind the pairs' input
  // registers. What a trigger in either half would do is formed from the
  // sequencer's own registers, and the first crossing lane and its half
  // flag only select between the two outcomes.
  logic [3:0] crossing;
  logic [3:0] half;
  logic       trigger;
  logic [1:0] lane;
  logic       trigger_half;

  always_comb begin
    case (pair)
      2'd0:    crossing = trig_cross[3:0];
      2'd1:    crossing = trig_cross[7:4];
      2'd2:    crossing = trig_cross[11:8];
      default: crossing = trig_cross[15:12];
    endcase
    case (pair)
      2'd0:    half = trig_half[3:0];
      2'd1:    half = trig_half[7:4];
      2'd2:    half = trig_half[11:8];
      default: half = trig_half[15:12];
    endcase
  end

  always_comb begin
    if (crossing[0]) begin
      lane = 2'd0;
    end else if (crossing[1]) begin
      lane = 2'd1;
    end else if (crossing[2]) begin
      lane = 2'd2;
    end else begin
      lane = 2'd3;
    end
  end

  assign trigger      = |crossing;
  assign trigger_half = half[lane];

  logic [8:0]  guard;
  logic [8:0]  half_count [2];
  logic [1:0]  half_empty;
  logic [1:0]  half_last;
  logic [1:0]  half_full;
  logic [15:0] trig_left;
  logic        trig_final;      // the next accepted trigger reaches the limit

  logic       listening;
  logic       accepted;
  logic       completes;
  logic       incomplete_now;
  logic       remote_window;
  logic [1:0] fills_last;       // a trigger in this half ends the averaging
  logic [1:0] ends_short;       // a trigger in this half ends it INCOMPLETE
  logic [1:0] opens;            // a trigger in this half opens a window

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fills_last[h] = ~half_full[h] & half_last[h] & half_full[1-h];
      ends_short[h] = trig_final & limit_on & ~fills_last[h];
      opens[h]      = ~half_full[h] & ~ends_short[h];
    end
  end

  assign listening      = (state == AVERAGE) && role && (guard == '0);
  assign accepted       = listening && trigger;
  assign completes      = trigger_half ? fills_last[1] : fills_last[0];
  assign incomplete_now = accepted && (trigger_half ? ends_short[1] : ends_short[0]);
  assign remote_window  = accepted && (trigger_half ? opens[1] : opens[0]);

  // SHOT TIMING
  logic [16:0] shot_timer;
  logic        launch;
  logic        fire_left;
  logic        fire_phase;
  logic [8:0]  fire_index;
  logic        window_pending;
  logic        window_phase;
  logic        window_first;
  logic        window_last;
  logic        window_final;

  logic fire;
  logic main_window;
  logic window_now;

  assign fire        = (state == AVERAGE) && !role && fire_left
                       && (launch || shot_timer == period_last);
  assign main_window = (state == AVERAGE) && !role && window_pending
                       && shot_timer == {1'b0, delay};
  assign window_now  = (main_window || remote_window) && !meas_abort;

  // WINDOW OUTPUTS
  always_comb begin
    win_valid = window_now ? mask : 4'b0000;
    if (role) begin
      win_lane  = lane;
      win_phase = trigger_half;
      win_first = half_empty[trigger_half];
      win_last  = half_last[trigger_half];
    end else begin
      win_lane  = 2'd0;
      win_phase = window_phase;
      win_first = window_first;
      win_last  = window_last;
    end
  end

  // READOUT SELECTION
  logic        reading;
  logic [10:0] read_index;
  logic [1:0]  read_channel;
  logic [3:0]  read_left;       // channels not yet requested
  logic [3:0]  fill_left;       // channels not yet in a buffer
  logic [1:0]  claimed;
  logic [1:0]  filled;
  logic [1:0]  usable;
  logic        next_buf;
  logic [1:0]  next_channel;
  logic        read_start;
  logic        last_fill;
  logic [3:0]  fill_left_next;
  logic [15:0] xform_count;

  assign usable    = buf_free & ~claimed;
  assign next_buf  = ~usable[0];

  always_comb begin
    if (read_left[0]) begin
      next_channel = 2'd0;
    end else if (read_left[1]) begin
      next_channel = 2'd1;
    end else if (read_left[2]) begin
      next_channel = 2'd2;
    end else begin
      next_channel = 2'd3;
    end
  end

  assign read_start     = (state == READOUT) && !reading && (read_left != '0) && (usable != '0);
  assign fill_left_next = fill_left & ~(4'b0001 << fill_channel);
  assign last_fill      = (state == READOUT) && fill_done && (fill_left_next == '0);

  // STATE
  logic chan_quiet;

  assign chan_quiet = (chan_busy & mask) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (meas_abort || incomplete_now) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (meas_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= AVERAGE;
        end
        AVERAGE: begin
          if ((main_window && window_final) || (remote_window && completes)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (guard == '0 && chan_quiet) begin
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (xform_count >= XFORM_MIN && chan_quiet) begin
            state <= READOUT;
          end
        end
        READOUT: begin
          if (last_fill) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_active <= 1'b0;
      readout     <= 1'b0;
    end else if (meas_abort || incomplete_now || last_fill) begin
      meas_active <= 1'b0;
      readout     <= 1'b0;
    end else begin
      if (state == IDLE && meas_start) begin
        meas_active <= 1'b1;
      end
      if (state == TRANSFORM && xform_count >= XFORM_MIN && chan_quiet) begin
        readout <= 1'b1;
      end
    end
  end

  always_comb begin
    case (state)
      IDLE:      seq_state = 3'd0;
      TRANSFORM: seq_state = 3'd2;
      READOUT:   seq_state = 3'd3;
      default:   seq_state = 3'd1;
    endcase
  end

  // GUARD TIMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard <= '0;
    end else if (state == SETUP) begin
      guard <= GUARD_START;
    end else if (window_now) begin
      guard <= GUARD_WINDOW;
    end else if (guard != '0) begin
      guard <= guard - 9'd1;
    end
  end

  // MAIN ROLE SHOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_timer     <= '0;
      launch         <= 1'b0;
      fire_left      <= 1'b0;
      fire_phase     <= 1'b0;
      fire_index     <= '0;
      window_pending <= 1'b0;
      window_phase   <= 1'b0;
      window_first   <= 1'b0;
      window_last    <= 1'b0;
      window_final   <= 1'b0;
      pulse_fire     <= '0;
      pulse_phase    <= 1'b0;
    end else if (meas_abort || state == IDLE || state == SETUP) begin
      shot_timer     <= '0;
      launch         <= (state == SETUP);
      fire_left      <= (state == SETUP);
      fire_phase     <= 1'b0;
      fire_index     <= '0;
      window_pending <= 1'b0;
      window_final   <= 1'b0;
      pulse_fire     <= '0;
      pulse_phase    <= 1'b0;
    end else begin
      launch      <= 1'b0;
      pulse_fire  <= fire ? (4'b0001 << pair) : 4'b0000;
      pulse_phase <= (state == AVERAGE) && !role && fire_phase;
      if (fire) begin
        shot_timer <= '0;
      end else if (shot_timer != '1) begin
        shot_timer <= shot_timer + 17'd1;
      end
      if (fire) begin
        window_pending <= 1'b1;
        window_phase   <= fire_phase;
        window_first   <= (fire_index == '0);
        window_last    <= (fire_index == last_index);
        window_final   <= fire_phase && (fire_index == last_index);
        if (fire_index == last_index) begin
          fire_index <= '0;
          fire_phase <= 1'b1;
          fire_left  <= !fire_phase;
        end else begin
          fire_index <= fire_index + 9'd1;
        end
      end else if (main_window) begin
        window_pending <= 1'b0;
      end
    end
  end

  // REMOTE ROLE HALVES AND TRIGGER LIMIT
  // Both halves' next counts are ready before the trigger's half is known.
  logic [8:0] count_next [2];
  logic [1:0] last_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      count_next[h] = half_count[h] + 9'd1;
      last_next[h]  = (count_next[h] == last_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_count[0]  <= '0;
      half_count[1]  <= '0;
      half_empty     <= '0;
      half_last      <= '0;
      half_full      <= '0;
      trig_left      <= '0;
      trig_final     <= 1'b0;
      seq_trig_count <= '0;
    end else if (meas_start && state == IDLE) begin
      half_count[0]  <= '0;
      half_count[1]  <= '0;
      half_empty     <= 2'b11;
      half_last      <= (reg_shots == '0) ? 2'b11 : 2'b00;
      half_full      <= 2'b00;
      trig_left      <= reg_trig_limit;
      trig_final     <= (reg_trig_limit == 16'd1);
      seq_trig_count <= '0;
    end else if (accepted && !meas_abort) begin
      trig_left  <= trig_left - 16'd1;
      trig_final <= (trig_left == 16'd2);
      if (seq_trig_count != '1) begin
        seq_trig_count <= seq_trig_count + 16'd1;
      end
      for (int h = 0; h < 2; h++) begin
        if (remote_window && trigger_half == 1'(h)) begin
          half_count[h] <= count_next[h];
          half_empty[h] <= 1'b0;
          half_last[h]  <= last_next[h];
          half_full[h]  <= half_last[h];
        end
      end
    end
  end

  // PARTITION CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_arm       <= '0;
      chan_transform <= '0;
      pair_enable    <= '0;
    end else if (meas_abort || incomplete_now) begin
      chan_arm       <= '0;
      chan_transform <= '0;
      pair_enable    <= '0;
    end else if (state == IDLE && meas_start) begin
      chan_arm       <= reg_mask;
      chan_transform <= '0;
      pair_enable    <= reg_mask | (reg_role ? (4'b0001 << reg_pair) : 4'b0000);
    end else if (state == DRAIN && guard == '0 && chan_quiet) begin
      chan_arm       <= '0;
      chan_transform <= mask;
      pair_enable    <= '0;
    end else begin
      chan_transform <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_incomplete <= 1'b0;
    end else begin
      meas_incomplete <= incomplete_now && !meas_abort;
    end
  end

  assign chan_abort = (meas_abort || meas_incomplete) ? 4'b1111 : 4'b0000;

  // TRANSFORM CYCLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xform_count      <= '0;
      seq_xform_cycles <= '0;
    end else if (state == DRAIN) begin
      xform_count <= '0;
    end else if (state == TRANSFORM && !meas_abort) begin
      if (xform_count >= XFORM_MIN && chan_quiet) begin
        seq_xform_cycles <= xform_count;
      end
      if (xform_count != '1) begin
        xform_count <= xform_count + 16'd1;
      end
    end
  end

  // END STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_last_incomplete <= 1'b0;
      seq_last_abort      <= 1'b0;
    end else if (state == IDLE && meas_start) begin
      seq_last_incomplete <= 1'b0;
      seq_last_abort      <= 1'b0;
    end else if (meas_abort && state != IDLE) begin
      seq_last_abort      <= 1'b1;
    end else if (incomplete_now) begin
      seq_last_incomplete <= 1'b1;
    end
  end

  // BIN REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_index   <= '0;
      read_channel <= '0;
      read_left    <= '0;
      fill_left    <= '0;
      channel_buf  <= '0;
    end else if (meas_abort || state != READOUT) begin
      reading      <= 1'b0;
      read_index   <= '0;
      read_left    <= mask;
      fill_left    <= mask;
    end else begin
      if (read_start) begin
        reading                   <= 1'b1;
        read_index                <= '0;
        read_channel              <= next_channel;
        read_left[next_channel]   <= 1'b0;
        channel_buf[next_channel] <= next_buf;
      end else if (reading) begin
        if (read_index[10]) begin
          reading <= 1'b0;
        end else begin
          read_index <= read_index + 11'd1;
        end
      end
      if (fill_done) begin
        fill_left <= fill_left_next;
      end
    end
  end

  assign bin_req     = reading;
  assign bin_index   = read_index;
  assign bin_channel = read_channel;

  // RESULT BUFFER CLAIMS
  // A buffer stays claimed after its fill until the result side has taken
  // it (buf_free low), so a late buf_free never lets it be filled twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      filled  <= '0;
    end else if (meas_abort) begin
      claimed <= '0;
      filled  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (read_start && next_buf == 1'(b)) begin
          claimed[b] <= 1'b1;
          filled[b]  <= 1'b0;
        end else if (filled[b] && !buf_free[b]) begin
          claimed[b] <= 1'b0;
          filled[b]  <= 1'b0;
        end else if (fill_done && fill_buf == 1'(b) && claimed[b]) begin
          filled[b] <= 1'b1;
        end
      end
    end
  end

  assign busy = (state != IDLE) || meas_incomplete || (claimed != '0) || (pulse_fire != '0)
                || (chan_transform != '0);

endmodule
