`timescale 1ns/1ps

module xta_channel_check (
  input logic        core_clk,
  input logic [1:0]  channel,
  input logic        core_rst_n,
  input logic        cfg_valid,
  input logic        cfg_table,
  input logic        ctl_arm,
  input logic        ctl_window,
  input logic        ctl_phase,
  input logic        ctl_first,
  input logic        ctl_last,
  input logic        ctl_transform,
  input logic        ctl_abort,
  input logic        ctl_busy,
  input logic        bin_req,
  input logic [10:0] bin_index,
  input logic        bin_valid,
  output int         violations
);

  localparam int WINDOW_SPACING = 268;   // window strobes of one measurement
  localparam int BIN_LATENCY    = 10;
  localparam int ABORT_SLACK    = 3;     // a bin run cut by ABORT may end this far from it

  typedef enum logic [1:0] {
    IDLE,
    AVERAGE,
    TRANSFORM,
    READOUT
  } phase_t;

  phase_t      phase = IDLE;
  phase_t      phase_now;
  bit          started = 1'b0;          // the partition's reset has acted
  int          release_age = 0;         // cycles since the partition's reset port rose
  int          quiet = 0;               // cycles of ctl_busy low
  int          since_transform = 1000;
  int          since_request = 1000;
  int          since_window = 100000;
  int          since_abort = 1000;
  int          cut_wait = -1;           // cycles since a bin run ended early, -1 for none
  logic [10:0] cut_bin = '0;
  bit [1:0]    opened;                  // a window of the phase has come since ctl_arm rose
  bit [1:0]    closed;                  // the last shot of the phase has come
  logic        window_before = 1'b0;
  logic        transform_before = 1'b0;
  logic        abort_before = 1'b0;
  logic        arm_before = 1'b0;
  logic        request_before = 1'b0;
  logic [10:0] index_before = '0;
  logic [BIN_LATENCY:1] request_pipe = '0;
  logic [2:1]  window_pipe = '0;
  logic [2:1]  transform_pipe = '0;
  logic [2:1]  abort_pipe = '0;

  function automatic string name(input phase_t value);
    case (value)
      IDLE:      return "idle";
      AVERAGE:   return "averaging";
      TRANSFORM: return "transform";
      default:   return "readout";
    endcase
  endfunction

  task automatic broken(input string rule);
    violations++;
    $error("[%0.1f ns] partition %0d: %s (phase %s)", $realtime, channel, rule, name(phase_now));
  endtask

  // A readout ends when the top starts a measurement or writes a register
  always_comb begin
    phase_now = phase;
    if (phase == READOUT && !bin_req && (cfg_valid || ctl_arm))
      phase_now = IDLE;
  end

  // From a random start the ports are judged only once the reset has been low
  // at a clock edge, which clears every register that a reset that settled low
  // at time zero left as it was.
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      started <= 1'b1;

  // Every partition input comes from a flop of the top on core_clk, so the
  // ports are judged in the middle of the cycle.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      release_age = 0;
    end else if (release_age < 1000) begin
      release_age++;
    end

    if (started) begin
      check_reset();
      if (release_age > 0) begin
        check_strobes();
        check_measurement();
        check_bins();
        check_outputs();
      end
      advance();
    end
  end

  // RESET
  // The partition's own stage holds it one cycle after its port rises, and the
  // top's port registers leave reset on the same edge, so they load first at
  // the edge after that.
  task automatic check_reset();
    if (release_age <= 2 && (cfg_valid !== 1'b0 || ctl_arm !== 1'b0 || ctl_window !== 1'b0
                             || ctl_transform !== 1'b0 || ctl_abort !== 1'b0 || bin_req !== 1'b0))
      broken($sformatf("strobe high in reset (cfg_valid %b arm %b window %b transform %b abort %b bin_req %b)",
                       cfg_valid, ctl_arm, ctl_window, ctl_transform, ctl_abort, bin_req));
    if (release_age > 0 && $isunknown({cfg_valid, ctl_arm, ctl_window, ctl_transform, ctl_abort, bin_req,
                                        ctl_busy, bin_valid}))
      broken("control port unknown after reset");
  endtask

  // STROBES
  task automatic check_strobes();
    if (ctl_abort && since_window < 400 && channel == 2'd0)
      $display("[%0.1f ns] partition %0d: ctl_abort %0d cycles after the window strobe", $realtime, channel,
               since_window);
    if (ctl_window && window_before)
      broken("ctl_window high for two cycles");
    if (ctl_transform && transform_before)
      broken("ctl_transform high for two cycles");
    if (ctl_abort && abort_before)
      broken("ctl_abort high for two cycles");
  endtask

  // MEASUREMENT ORDER
  task automatic check_measurement();
    if (cfg_valid && phase_now != IDLE)
      broken($sformatf("configuration write (table %b) during a measurement", cfg_table));
    if (cfg_valid && cfg_table && (since_request <= BIN_LATENCY || ctl_busy))
      broken($sformatf("table write %0d cycles after a bin request, ctl_busy %b", since_request, ctl_busy));
    if (ctl_arm && phase_now != IDLE && phase_now != AVERAGE)
      broken("ctl_arm high after the transform strobe");
    if (phase_now == AVERAGE && !ctl_arm && !ctl_transform && !ctl_abort)
      broken("ctl_arm fell without a transform or abort strobe");
    if (ctl_window) begin
      if (!ctl_arm || phase_now != AVERAGE)
        broken("window strobe while not armed");
      if (since_window < WINDOW_SPACING)
        broken($sformatf("window strobe %0d cycles after the previous one", since_window));
      if (closed[ctl_phase])
        broken($sformatf("window of phase %0d after its last shot", ctl_phase));
      if (ctl_first == opened[ctl_phase])
        broken($sformatf("window of phase %0d with ctl_first %b, %0s window of the phase", ctl_phase, ctl_first,
                         opened[ctl_phase] ? "not the first" : "the first"));
    end
    if (ctl_transform) begin
      if (phase_now != AVERAGE)
        broken("transform strobe outside averaging");
      if (quiet < 3)
        broken($sformatf("transform strobe after %0d cycles of ctl_busy low, 3 needed", quiet));
      if (since_request < 16)
        broken($sformatf("transform strobe %0d cycles after a bin request, 16 needed", since_request));
      if (closed != 2'b11)
        broken($sformatf("transform strobe before the last shot of each phase (phases done %b)", closed));
    end
  endtask

  // BIN REQUESTS
  // Each channel's bins are requested as one run from 0 to 1024 in
  // consecutive cycles. Only ABORT or a reset cuts a run.
  task automatic check_bins();
    if (bin_req) begin
      if (phase_now != READOUT)
        broken("bin request outside the readout");
      if (since_transform < BIN_LATENCY)
        broken($sformatf("bin request %0d cycles after the transform strobe", since_transform));
      if (request_before && bin_index !== index_before + 11'd1)
        broken($sformatf("bin %0d requested after bin %0d", bin_index, index_before));
      if (!request_before && bin_index !== 11'd0)
        broken($sformatf("bin run starts at bin %0d", bin_index));
      if (bin_index > 11'd1024)
        broken($sformatf("bin %0d requested", bin_index));
    end
    if (!bin_req && request_before && index_before != 11'd1024 && since_abort > ABORT_SLACK) begin
      cut_wait = 0;
      cut_bin = index_before;
    end
    if (cut_wait >= 0 && (ctl_abort || since_abort <= ABORT_SLACK))
      cut_wait = -1;
    if (cut_wait > ABORT_SLACK) begin
      broken($sformatf("bin run ended at bin %0d without ABORT", cut_bin));
      cut_wait = -1;
    end
  endtask

  // PARTITION OUTPUTS
  task automatic check_outputs();
    if (bin_valid !== request_pipe[BIN_LATENCY] && release_age > BIN_LATENCY)
      broken($sformatf("bin_valid %b, bin_req was %b %0d cycles before", bin_valid, request_pipe[BIN_LATENCY],
                       BIN_LATENCY));
    if (release_age > 2 && window_pipe[2] && !abort_pipe[2] && !abort_pipe[1] && ctl_busy !== 1'b1)
      broken("ctl_busy low two cycles after a window strobe");
    if (release_age > 2 && transform_pipe[2] && !abort_pipe[2] && !abort_pipe[1] && ctl_busy !== 1'b1)
      broken("ctl_busy low two cycles after a transform strobe");
  endtask

  // STATE
  task automatic advance();
    if (release_age == 0) begin
      phase = IDLE;
      opened = '0;
      closed = '0;
      since_window = 100000;
      cut_wait = -1;
    end else if (ctl_abort) begin
      phase = IDLE;
      since_window = 100000;
    end else begin
      case (phase_now)
        IDLE:      if (ctl_arm) phase = AVERAGE; else phase = IDLE;
        AVERAGE:   if (ctl_transform) phase = TRANSFORM;
        TRANSFORM: if (since_transform >= BIN_LATENCY && !ctl_busy) phase = READOUT;
        default:   phase = phase_now;
      endcase
    end

    if (ctl_arm && !arm_before) begin
      opened = '0;
      closed = '0;
    end
    if (ctl_window && release_age > 0) begin
      opened[ctl_phase] = 1'b1;
      if (ctl_last)
        closed[ctl_phase] = 1'b1;
    end

    // Each count is 1 in the cycle after its event
    quiet = (ctl_busy !== 1'b0) ? 0 : quiet + 1;
    since_transform = ctl_transform ? 1 : since_transform + 1;
    since_request = bin_req ? 1 : since_request + 1;
    if (ctl_window)
      since_window = 1;
    else if (since_window < 100000)
      since_window++;
    since_abort = ctl_abort ? 1 : ((since_abort < 1000) ? since_abort + 1 : since_abort);
    if (cut_wait >= 0)
      cut_wait++;
    if (since_transform > 1000)
      since_transform = 1000;
    if (since_request > 1000)
      since_request = 1000;
    if (quiet > 1000)
      quiet = 1000;

    request_pipe = {request_pipe[BIN_LATENCY-1:1], bin_req === 1'b1};
    window_pipe = {window_pipe[1], ctl_window === 1'b1};
    transform_pipe = {transform_pipe[1], ctl_transform === 1'b1};
    abort_pipe = {abort_pipe[1], ctl_abort === 1'b1};
    window_before = ctl_window;
    transform_before = ctl_transform;
    abort_before = ctl_abort;
    arm_before = ctl_arm;
    request_before = bin_req;
    index_before = bin_index;
  endtask

endmodule
