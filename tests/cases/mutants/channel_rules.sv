// Partition inputs held to the sequences that the top's sequencer and port registers can drive.
module xta_channel_rules (
  input logic clk,
  input logic rst_n,
  input logic cfg_valid,
  input logic ctl_arm,
  input logic ctl_window,
  input logic ctl_transform,
  input logic ctl_abort,
  input logic ctl_busy,
  input logic bin_req
);

  typedef enum logic [1:0] {
    IDLE,
    AVERAGE,
    TRANSFORM,
    READOUT
  } phase_t;

  phase_t     phase;
  phase_t     phase_now;
  logic [1:0] quiet;          // cycles of ctl_busy low, up to 3
  logic [3:0] age;            // cycles since the transform strobe, up to 15
  logic [4:0] since_request;  // cycles since the last bin request, up to 31
  logic [1:0] window_past;    // window strobes of the last two cycles

  // PHASE OF THE MEASUREMENT
  // A readout ends when the top starts a measurement or writes a register,
  // which it does only after the last request.
  always_comb begin
    phase_now = phase;
    if (phase == READOUT && !bin_req && (cfg_valid || ctl_arm)) begin
      phase_now = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (ctl_abort) begin
      phase <= IDLE;
    end else begin
      case (phase_now)
        IDLE: begin
          if (ctl_arm) begin
            phase <= AVERAGE;
          end
        end
        AVERAGE: begin
          if (ctl_transform) begin
            phase <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (age >= 4'd10 && !ctl_busy) begin
            phase <= READOUT;
          end
        end
        default: begin
          phase <= phase_now;
        end
      endcase
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet         <= '0;
      age           <= '0;
      since_request <= '1;
      window_past   <= '0;
    end else begin
      quiet         <= ctl_busy ? 2'd0 : (quiet == 2'd3) ? quiet : quiet + 2'd1;
      age           <= ctl_transform ? 4'd1 : (age == 4'd15) ? age : age + 4'd1;
      since_request <= bin_req ? 5'd1 : (since_request == 5'd31) ? since_request : since_request + 5'd1;
      window_past   <= {window_past[0], ctl_window};
    end
  end

  // RULES
  // The top's port registers are cleared by the same reset as the partition.
  // A strobe to transform follows at least 267 cycles after the last window,
  // and every window after the previous measurement's last request, so 16
  // cycles since a request is a safe bound. Windows are at least 268 cycles
  // apart and ctl_busy falls 259 cycles after a window strobe, so a window
  // comes only after three cycles of ctl_busy low. ctl_busy rises two cycles
  // after a strobe, so the two cycles before a window also hold no strobe.
  // A window, like the transform strobe, comes at least 16 cycles after the
  // last bin request, because the next measurement starts only once the
  // fill has taken the last bin.
  always_comb begin
    if (!rst_n) begin
      assume (!cfg_valid && !ctl_arm && !ctl_window && !ctl_transform && !ctl_abort && !bin_req);
    end
    assume (!cfg_valid || phase_now == IDLE);
    assume (!ctl_arm || phase_now == IDLE || phase_now == AVERAGE);
    assume (!ctl_window || (ctl_arm && phase_now == AVERAGE && quiet == 2'd3 && window_past == 2'b00 && since_request >= 5'd16));
    assume (phase_now != AVERAGE || ctl_arm || ctl_transform || ctl_abort);
    assume (!ctl_transform || (phase_now == AVERAGE && quiet == 2'd3 && since_request >= 5'd16));
    assume (!bin_req || phase_now == READOUT);
  end

endmodule

bind xta_channel xta_channel_rules u_rules (
  .clk           (core_clk),
  .rst_n         (core_rst_n),
  .cfg_valid     (cfg_valid),
  .ctl_arm       (ctl_arm),
  .ctl_window    (ctl_window),
  .ctl_transform (ctl_transform),
  .ctl_abort     (ctl_abort),
  .ctl_busy      (ctl_busy),
  .bin_req       (bin_req)
);
