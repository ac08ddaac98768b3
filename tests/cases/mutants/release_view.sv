// Partition behind its reset release stage and the top's port registers, as the top's core logic sees it.
module xta_release_view (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [47:0] adc_data,
  input  logic        cfg_valid,
  input  logic        cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        ctl_arm,
  input  logic        ctl_window,
  input  logic [1:0]  ctl_lane,
  input  logic        ctl_phase,
  input  logic        ctl_first,
  input  logic        ctl_last,
  input  logic        ctl_transform,
  input  logic        ctl_abort,
  output logic        busy_q,
  output logic [5:0]  exponent_q,
  input  logic        bin_req,
  input  logic [10:0] bin_index,
  output logic        bin_valid_q,
  output logic [17:0] bin_re_q,
  output logic [17:0] bin_im_q
);

  logic        sync_rst_n;
  logic        top_rst_n;
  logic        channel_rst_n;
  logic [3:0]  scan_out;
  logic        cfg_valid_q;
  logic        cfg_table_q;
  logic [7:0]  cfg_addr_q;
  logic        arm_q;
  logic        window_q;
  logic [1:0]  lane_q;
  logic        phase_q;
  logic        first_q;
  logic        last_q;
  logic        transform_q;
  logic        abort_q;
  logic        bin_req_q;
  logic [10:0] bin_index_q;
  logic        busy;
  logic [5:0]  exponent;
  logic        bin_valid;
  logic [17:0] bin_re;
  logic [17:0] bin_im;
  logic        arm_past1;
  logic        arm_past2;

  // RESET RELEASE
  // The top's own stage is written out here, so that a change to the
  // partition's stage leaves it as it is.
  xta_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (sync_rst_n)
  );

  always_ff @(posedge core_clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      top_rst_n <= 1'b0;
    end else begin
      top_rst_n <= 1'b1;
    end
  end

  xta_reset_stage u_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (sync_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (channel_rst_n)
  );

  // TOP PORT REGISTERS
  // Words that the top loads only with their strobe, or never clears, take
  // any value in every cycle here, which admits more than the top drives.
  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_table_q <= 1'b0;
      cfg_addr_q  <= '0;
      arm_q       <= 1'b0;
      window_q    <= 1'b0;
      lane_q      <= '0;
      phase_q     <= 1'b0;
      first_q     <= 1'b0;
      last_q      <= 1'b0;
      transform_q <= 1'b0;
      abort_q     <= 1'b0;
      bin_req_q   <= 1'b0;
      bin_index_q <= '0;
      busy_q      <= 1'b0;
      exponent_q  <= '0;
      bin_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_table_q <= cfg_table;
      cfg_addr_q  <= cfg_addr;
      arm_q       <= ctl_arm;
      window_q    <= ctl_window;
      lane_q      <= ctl_lane;
      phase_q     <= ctl_phase;
      first_q     <= ctl_first;
      last_q      <= ctl_last;
      transform_q <= ctl_transform;
      abort_q     <= ctl_abort;
      bin_req_q   <= bin_req;
      bin_index_q <= bin_index;
      busy_q      <= busy;
      exponent_q  <= exponent;
      bin_valid_q <= bin_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bin_valid) begin
      bin_re_q <= bin_re;
      bin_im_q <= bin_im;
    end
  end

  // WINDOW RULE
  // A window reaches the partition only after two cycles of ctl_arm, as the
  // top drives it. The capture's history word has no reset and is reloaded
  // at those two edges.
  always_ff @(posedge core_clk or negedge top_rst_n) begin
    if (!top_rst_n) begin
      arm_past1 <= 1'b0;
      arm_past2 <= 1'b0;
    end else begin
      arm_past1 <= arm_q;
      arm_past2 <= arm_past1;
    end
  end

  xta_channel u_channel (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .adc_data      (adc_data),
    .cfg_valid     (cfg_valid_q),
    .cfg_table     (cfg_table_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_data      (cfg_data),
    .ctl_arm       (arm_q),
    .ctl_window    (window_q & arm_past1 & arm_past2),
    .ctl_lane      (lane_q),
    .ctl_phase     (phase_q),
    .ctl_first     (first_q),
    .ctl_last      (last_q),
    .ctl_transform (transform_q),
    .ctl_abort     (abort_q),
    .ctl_busy      (busy),
    .ctl_exponent  (exponent),
    .bin_req       (bin_req_q),
    .bin_index     (bin_index_q),
    .bin_valid     (bin_valid),
    .bin_re        (bin_re),
    .bin_im        (bin_im)
  );

endmodule
