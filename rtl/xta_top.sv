// Crosstalk analyzer top: four channel partitions, sequencer, datapath and streams.
module xta_top (
  input  logic [47:0] adc_pair0,
  input  logic [47:0] adc_pair1,
  input  logic [47:0] adc_pair2,
  input  logic [47:0] adc_pair3,
  output logic [3:0]  pulse_fire,
  output logic        pulse_phase,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic core_rst_top_n;
  logic [3:0] channel_rst_n;
  logic fab_rst_sync_n;
  logic core_alive_fab;

  xta_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  xta_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // The command port closes as core_rst_n falls, not when the command FIFO's
  // status crosses over, so no word is taken while the core side is in reset.
  // The flag is data, not a reset, so it has no scan bypass.
  xta_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (fab_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_alive_fab)
  );

  // The top's core logic and each partition release one stage after the synchronizer, in the same
  // cycle, each from a stage of its own. The partitions' stages stand in g_channel.
  xta_reset_stage u_core_reset_stage (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_top_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // STREAMS
  logic [32:0] cmd_wr_data;
  logic        cmd_wr_valid;
  logic        cmd_wr_ready;
  logic        cmd_wr_active;
  logic        cmd_wr_empty;
  logic [32:0] cmd_rd_data;
  logic        cmd_rd_valid;
  logic        cmd_rd_ready;
  logic        cmd_rd_active;
  logic [32:0] res_wr_data;
  logic        res_wr_valid;
  logic        res_wr_ready;
  logic        res_wr_active;
  logic        res_wr_empty;
  logic [32:0] res_rd_data;
  logic        res_rd_valid;
  logic        res_rd_ready;
  logic        res_rd_active;
  logic        res_taken_fab;
  logic        res_taken;

  xta_fab_if u_fab_if (
    .clk             (fab_clk),
    .rst_n           (fab_rst_sync_n),
    .scan_en         (scan_en),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_taken       (res_taken_fab),
    .core_alive      (core_alive_fab),
    .cmd_fifo_data   (cmd_wr_data),
    .cmd_fifo_valid  (cmd_wr_valid),
    .cmd_fifo_ready  (cmd_wr_ready),
    .cmd_fifo_active (cmd_wr_active),
    .res_fifo_data   (res_rd_data),
    .res_fifo_valid  (res_rd_valid),
    .res_fifo_ready  (res_rd_ready),
    .res_fifo_active (res_rd_active)
  );

  xta_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_cmd_fifo (
    .wr_clk    (fab_clk),
    .wr_rst_n  (fab_rst_sync_n),
    .scan_en   (scan_en),
    .wr_valid  (cmd_wr_valid),
    .wr_data   (cmd_wr_data),
    .wr_ready  (cmd_wr_ready),
    .wr_active (cmd_wr_active),
    .wr_empty  (cmd_wr_empty),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_top_n),
    .rd_valid  (cmd_rd_valid),
    .rd_data   (cmd_rd_data),
    .rd_ready  (cmd_rd_ready),
    .rd_active (cmd_rd_active)
  );

  xta_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_res_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_top_n),
    .scan_en   (scan_en),
    .wr_valid  (res_wr_valid),
    .wr_data   (res_wr_data),
    .wr_ready  (res_wr_ready),
    .wr_active (res_wr_active),
    .wr_empty  (res_wr_empty),
    .rd_clk    (fab_clk),
    .rd_rst_n  (fab_rst_sync_n),
    .rd_valid  (res_rd_valid),
    .rd_data   (res_rd_data),
    .rd_ready  (res_rd_ready),
    .rd_active (res_rd_active)
  );

  xta_sync #(.WIDTH(1)) u_res_taken_sync (
    .clk   (core_clk),
    .rst_n (core_rst_top_n),
    .d     (res_taken_fab),
    .q     (res_taken)
  );

  // COMMAND DECODE
  logic [1:0]  reg_pair;
  logic        reg_role;
  logic        reg_fire_low;
  logic [3:0]  reg_mask;
  logic [3:0]  reg_shots;
  logic [15:0] reg_delay;
  logic [15:0] reg_interval;
  logic [11:0] reg_threshold;
  logic [15:0] reg_trig_limit;
  logic [3:0]  chan_cfg_valid;
  logic        chan_cfg_table;
  logic [7:0]  chan_cfg_addr;
  logic [31:0] chan_cfg_data;
  logic        ref_wr_valid;
  logic [9:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic        meas_start;
  logic        meas_abort;
  logic        meas_active;
  logic        meas_incomplete;
  logic [2:0]  seq_state;
  logic [15:0] seq_trig_count;
  logic [15:0] seq_xform_cycles;
  logic        seq_last_incomplete;
  logic        seq_last_abort;
  logic        status_pending;
  logic [31:0] status_word0;
  logic [31:0] status_word1;
  logic        status_taken;
  logic        error_pending;
  logic [7:0]  error_code;
  logic [15:0] error_count;
  logic        error_taken;
  logic        fab_in_reset_core;

  xta_cmd_decode u_cmd_decode (
    .clk                 (core_clk),
    .rst_n               (core_rst_top_n),
    .scan_en             (scan_en),
    .cmd_word            (cmd_rd_data),
    .cmd_valid           (cmd_rd_valid),
    .cmd_ready           (cmd_rd_ready),
    .cmd_active          (cmd_rd_active),
    .fab_in_reset_core   (fab_in_reset_core),
    .reg_pair            (reg_pair),
    .reg_role            (reg_role),
    .reg_fire_low        (reg_fire_low),
    .reg_mask            (reg_mask),
    .reg_shots           (reg_shots),
    .reg_delay           (reg_delay),
    .reg_interval        (reg_interval),
    .reg_threshold       (reg_threshold),
    .reg_trig_limit      (reg_trig_limit),
    .chan_cfg_valid      (chan_cfg_valid),
    .chan_cfg_table      (chan_cfg_table),
    .chan_cfg_addr       (chan_cfg_addr),
    .chan_cfg_data       (chan_cfg_data),
    .ref_wr_valid        (ref_wr_valid),
    .ref_wr_addr         (ref_wr_addr),
    .ref_wr_data         (ref_wr_data),
    .meas_start          (meas_start),
    .meas_abort          (meas_abort),
    .meas_active         (meas_active),
    .meas_incomplete     (meas_incomplete),
    .seq_state           (seq_state),
    .seq_trig_count      (seq_trig_count),
    .seq_xform_cycles    (seq_xform_cycles),
    .seq_last_incomplete (seq_last_incomplete),
    .seq_last_abort      (seq_last_abort),
    .status_pending      (status_pending),
    .status_word0        (status_word0),
    .status_word1        (status_word1),
    .status_taken        (status_taken),
    .error_pending       (error_pending),
    .error_code          (error_code),
    .error_count         (error_count),
    .error_taken         (error_taken)
  );

  // CONVERTER INPUTS AND TRIGGER FLAGS
  // Each pair's front end registers the raw word first and compares it in
  // the next cycle, so a gated pair stops converter activity at its
  // registers' data pins.
  logic [47:0] adc_pin [4];
  logic [47:0] adc_word [4];
  logic [3:0]  pair_enable;
  logic [3:0]  pair_cross [4];
  logic [3:0]  pair_half [4];
  logic [15:0] trig_cross;
  logic [15:0] trig_half;

  assign adc_pin[0] = adc_pair0;
  assign adc_pin[1] = adc_pair1;
  assign adc_pin[2] = adc_pair2;
  assign adc_pin[3] = adc_pair3;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic pair_clk;

    xta_clock_gate u_clock_gate (
      .clk     (core_clk),
      .rst_n   (core_rst_top_n),
      .enable  (pair_enable[i]),
      .scan_en (scan_en),
      .gclk    (pair_clk)
    );

    xta_pair_input u_input (
      .clk       (pair_clk),
      .rst_n     (core_rst_top_n),
      .adc_data  (adc_pin[i]),
      .threshold (reg_threshold),
      .word      (adc_word[i]),
      .crossing  (pair_cross[i]),
      .half      (pair_half[i])
    );
  end

  assign trig_cross = {pair_cross[3], pair_cross[2], pair_cross[1], pair_cross[0]};
  assign trig_half  = {pair_half[3], pair_half[2], pair_half[1], pair_half[0]};

  // SEQUENCER
  logic        sequencer_clk;
  logic        sequencer_busy;
  logic        meas_role;
  logic [3:0]  meas_shots;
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
  logic        fill_done;
  logic        fill_buf;
  logic [1:0]  fill_channel;
  logic [3:0]  fire_strobe;

  xta_clock_gate u_sequencer_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_top_n),
    .enable  (sequencer_busy | meas_start | meas_abort),
    .scan_en (scan_en),
    .gclk    (sequencer_clk)
  );

  xta_sequencer u_sequencer (
    .clk                 (sequencer_clk),
    .rst_n               (core_rst_top_n),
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
    .pulse_fire          (fire_strobe),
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
    .busy                (sequencer_busy)
  );

  // FIRE STROBE LEVEL
  // FIRE_LOW inverts the strobe after the sequencer's fire register, so the
  // sequencer and its busy flag keep the active-high value.
  assign pulse_fire = fire_strobe ^ {4{reg_fire_low}};

  // CHANNEL PARTITIONS
  // Every partition port has a register here, so the long routes to the
  // outer partitions start and end at a flop.
  logic        busy_q [4];
  logic        bin_valid_q [4];
  logic [17:0] bin_re_q [4];
  logic [17:0] bin_im_q [4];
  logic [5:0]  exponent_q [4];

  // PARTITION PORT REGISTERS
  logic         cfg_valid_q [4];
  logic         cfg_table_q [4];
  logic [7:0]   cfg_addr_q [4];
  logic [31:0]  cfg_data_q [4];
  logic         arm_q [4];
  logic         window_q [4];
  logic [1:0]   lane_q [4];
  logic         phase_q [4];
  logic         first_q [4];
  logic         last_q [4];
  logic         transform_q [4];
  logic         abort_q [4];
  logic         bin_req_q [4];
  logic [10:0]  bin_index_q [4];
  logic         busy [4];
  logic [5:0]   exponent [4];
  logic         bin_valid [4];
  logic [17:0]  bin_re [4];
  logic [17:0]  bin_im [4];
  logic         busy_in [4];
  logic [5:0]   exponent_in [4];
  logic         bin_valid_in [4];
  logic [17:0]  bin_re_in [4];
  logic [17:0]  bin_im_in [4];
  logic [3:0]   channel_scan_out [4];
  logic         bin_select [4];
  logic [3:0]   config_clk;
  logic [3:0]   window_clk;
  logic [3:0]   bin_clk;

  for (genvar i = 0; i < 4; i++) begin : g_channel
    assign bin_select[i] = bin_req && (bin_channel == 2'(i));

    xta_reset_stage u_reset_stage (
      .clk       (core_clk),
      .rst_n_in  (core_rst_sync_n),
      .scan_mode (scan_mode),
      .rst_n_out (channel_rst_n[i])
    );

    always_ff @(posedge core_clk or negedge core_rst_top_n) begin
      if (!core_rst_top_n) begin
        cfg_valid_q[i]    <= 1'b0;
        arm_q[i]          <= 1'b0;
        window_q[i]       <= 1'b0;
        transform_q[i]    <= 1'b0;
        abort_q[i]        <= 1'b0;
        bin_req_q[i]      <= 1'b0;
        busy_in[i]        <= 1'b0;
        exponent_in[i]    <= '0;
        bin_valid_in[i]   <= 1'b0;
      end else begin
        cfg_valid_q[i]    <= chan_cfg_valid[i];
        arm_q[i]          <= chan_arm[i];
        window_q[i]       <= win_valid[i];
        transform_q[i]    <= chan_transform[i];
        abort_q[i]        <= chan_abort[i];
        bin_req_q[i]      <= bin_select[i];
        busy_in[i]        <= busy[i];
        exponent_in[i]    <= exponent[i];
        bin_valid_in[i]   <= bin_valid[i];
      end
    end

    // Words to the partition load only with their strobe
    xta_clock_gate u_config_gate (
      .clk     (core_clk),
      .rst_n   (core_rst_top_n),
      .enable  (chan_cfg_valid[i]),
      .scan_en (scan_en),
      .gclk    (config_clk[i])
    );

    xta_clock_gate u_window_gate (
      .clk     (core_clk),
      .rst_n   (core_rst_top_n),
      .enable  (win_valid[i]),
      .scan_en (scan_en),
      .gclk    (window_clk[i])
    );

    xta_clock_gate u_bin_gate (
      .clk     (core_clk),
      .rst_n   (core_rst_top_n),
      .enable  (bin_select[i]),
      .scan_en (scan_en),
      .gclk    (bin_clk[i])
    );

    always_ff @(posedge config_clk[i] or negedge core_rst_top_n) begin
      if (!core_rst_top_n) begin
        cfg_table_q[i] <= 1'b0;
        cfg_addr_q[i]  <= '0;
      end else begin
        cfg_table_q[i] <= chan_cfg_table;
        cfg_addr_q[i]  <= chan_cfg_addr;
      end
    end

    // Each copy of the word is a register of its own partition's block, so
    // that the four copies are not read as one array written on four clocks.
    logic [31:0] config_word;

    always_ff @(posedge config_clk[i]) begin
      config_word <= chan_cfg_data;
    end

    assign cfg_data_q[i] = config_word;

    always_ff @(posedge window_clk[i] or negedge core_rst_top_n) begin
      if (!core_rst_top_n) begin
        lane_q[i]  <= '0;
        phase_q[i] <= 1'b0;
        first_q[i] <= 1'b0;
        last_q[i]  <= 1'b0;
      end else begin
        lane_q[i]  <= win_lane;
        phase_q[i] <= win_phase;
        first_q[i] <= win_first;
        last_q[i]  <= win_last;
      end
    end

    always_ff @(posedge bin_clk[i] or negedge core_rst_top_n) begin
      if (!core_rst_top_n) begin
        bin_index_q[i] <= '0;
      end else begin
        bin_index_q[i] <= bin_index;
      end
    end

    always_ff @(posedge core_clk) begin
      if (bin_valid[i]) begin
        bin_re_in[i] <= bin_re[i];
        bin_im_in[i] <= bin_im[i];
      end
    end

    assign busy_q[i]      = busy_in[i];
    assign exponent_q[i]  = exponent_in[i];
    assign bin_valid_q[i] = bin_valid_in[i];
    assign bin_re_q[i]    = bin_re_in[i];
    assign bin_im_q[i]    = bin_im_in[i];
  end

  // PARTITIONS
  xta_channel u_channel0 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (channel_scan_out[0]),
    .adc_data      (adc_word[0]),
    .cfg_valid     (cfg_valid_q[0]),
    .cfg_table     (cfg_table_q[0]),
    .cfg_addr      (cfg_addr_q[0]),
    .cfg_data      (cfg_data_q[0]),
    .ctl_arm       (arm_q[0]),
    .ctl_window    (window_q[0]),
    .ctl_lane      (lane_q[0]),
    .ctl_phase     (phase_q[0]),
    .ctl_first     (first_q[0]),
    .ctl_last      (last_q[0]),
    .ctl_transform (transform_q[0]),
    .ctl_abort     (abort_q[0]),
    .ctl_busy      (busy[0]),
    .ctl_exponent  (exponent[0]),
    .bin_req       (bin_req_q[0]),
    .bin_index     (bin_index_q[0]),
    .bin_valid     (bin_valid[0]),
    .bin_re        (bin_re[0]),
    .bin_im        (bin_im[0])
  );

  xta_channel u_channel1 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (channel_scan_out[1]),
    .adc_data      (adc_word[1]),
    .cfg_valid     (cfg_valid_q[1]),
    .cfg_table     (cfg_table_q[1]),
    .cfg_addr      (cfg_addr_q[1]),
    .cfg_data      (cfg_data_q[1]),
    .ctl_arm       (arm_q[1]),
    .ctl_window    (window_q[1]),
    .ctl_lane      (lane_q[1]),
    .ctl_phase     (phase_q[1]),
    .ctl_first     (first_q[1]),
    .ctl_last      (last_q[1]),
    .ctl_transform (transform_q[1]),
    .ctl_abort     (abort_q[1]),
    .ctl_busy      (busy[1]),
    .ctl_exponent  (exponent[1]),
    .bin_req       (bin_req_q[1]),
    .bin_index     (bin_index_q[1]),
    .bin_valid     (bin_valid[1]),
    .bin_re        (bin_re[1]),
    .bin_im        (bin_im[1])
  );

  xta_channel u_channel2 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (channel_scan_out[2]),
    .adc_data      (adc_word[2]),
    .cfg_valid     (cfg_valid_q[2]),
    .cfg_table     (cfg_table_q[2]),
    .cfg_addr      (cfg_addr_q[2]),
    .cfg_data      (cfg_data_q[2]),
    .ctl_arm       (arm_q[2]),
    .ctl_window    (window_q[2]),
    .ctl_lane      (lane_q[2]),
    .ctl_phase     (phase_q[2]),
    .ctl_first     (first_q[2]),
    .ctl_last      (last_q[2]),
    .ctl_transform (transform_q[2]),
    .ctl_abort     (abort_q[2]),
    .ctl_busy      (busy[2]),
    .ctl_exponent  (exponent[2]),
    .bin_req       (bin_req_q[2]),
    .bin_index     (bin_index_q[2]),
    .bin_valid     (bin_valid[2]),
    .bin_re        (bin_re[2]),
    .bin_im        (bin_im[2])
  );

  xta_channel u_channel3 (
    .core_clk      (core_clk),
    .core_rst_n    (channel_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (channel_scan_out[3]),
    .adc_data      (adc_word[3]),
    .cfg_valid     (cfg_valid_q[3]),
    .cfg_table     (cfg_table_q[3]),
    .cfg_addr      (cfg_addr_q[3]),
    .cfg_data      (cfg_data_q[3]),
    .ctl_arm       (arm_q[3]),
    .ctl_window    (window_q[3]),
    .ctl_lane      (lane_q[3]),
    .ctl_phase     (phase_q[3]),
    .ctl_first     (first_q[3]),
    .ctl_last      (last_q[3]),
    .ctl_transform (transform_q[3]),
    .ctl_abort     (abort_q[3]),
    .ctl_busy      (busy[3]),
    .ctl_exponent  (exponent[3]),
    .bin_req       (bin_req_q[3]),
    .bin_index     (bin_index_q[3]),
    .bin_valid     (bin_valid[3]),
    .bin_re        (bin_re[3]),
    .bin_im        (bin_im[3])
  );

  // BIN MERGE
  // Channels are read one after the other with the same latency, so at most
  // one returns a bin in any cycle.
  logic        bin_in_valid;
  logic [17:0] bin_in_re;
  logic [17:0] bin_in_im;
  logic [1:0]  bin_in_channel;

  always_comb begin
    bin_in_re      = '0;
    bin_in_im      = '0;
    bin_in_channel = '0;
    for (int i = 0; i < 4; i++) begin
      if (bin_valid_q[i]) begin
        bin_in_re      = bin_in_re | bin_re_q[i];
        bin_in_im      = bin_in_im | bin_im_q[i];
        bin_in_channel = bin_in_channel | 2'(i);
      end
    end
  end

  assign chan_busy    = {busy_q[3], busy_q[2], busy_q[1], busy_q[0]};
  assign bin_in_valid = readout && (bin_valid_q[0] || bin_valid_q[1] || bin_valid_q[2] || bin_valid_q[3]);

  // DECONVOLUTION
  logic        deconv_clk;
  logic        deconv_busy;
  logic        product_valid;
  logic [19:0] product_re;
  logic [19:0] product_im;
  logic [10:0] product_bin;
  logic [1:0]  product_channel;

  xta_clock_gate u_deconv_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_top_n),
    .enable  (deconv_busy | bin_in_valid | ref_wr_valid | meas_abort),
    .scan_en (scan_en),
    .gclk    (deconv_clk)
  );

  xta_deconv #(
    .TAG_WIDTH (2)
  ) u_deconv (
    .clk          (deconv_clk),
    .rst_n        (core_rst_top_n),
    .flush        (meas_abort),
    .ref_wr_valid (ref_wr_valid),
    .ref_wr_addr  (ref_wr_addr),
    .ref_wr_data  (ref_wr_data),
    .in_valid     (bin_in_valid),
    .in_re        (bin_in_re),
    .in_im        (bin_in_im),
    .in_tag       (bin_in_channel),
    .out_valid    (product_valid),
    .out_re       (product_re),
    .out_im       (product_im),
    .out_bin      (product_bin),
    .out_tag      (product_channel),
    .busy         (deconv_busy)
  );

  // DB CODE
  // The bin exponent is Eb = E - 1 - n, with E from the bin's own channel.
  logic        db_clk;
  logic        db_busy;
  logic [6:0]  bin_exponent;
  logic        code_valid;
  logic [15:0] code;
  logic [12:0] code_tag;

  assign bin_exponent = {1'b0, exponent_q[product_channel]} - 7'd1 - {3'b000, meas_shots};

  xta_clock_gate u_db_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_top_n),
    .enable  (db_busy | product_valid | meas_abort),
    .scan_en (scan_en),
    .gclk    (db_clk)
  );

  xta_db #(
    .TAG_WIDTH (13)
  ) u_db (
    .clk         (db_clk),
    .rst_n       (core_rst_top_n),
    .flush       (meas_abort),
    .in_valid    (product_valid),
    .in_re       (product_re),
    .in_im       (product_im),
    .in_exponent (bin_exponent),
    .in_tag      ({product_channel, product_bin}),
    .out_valid   (code_valid),
    .out_code    (code),
    .out_tag     (code_tag),
    .busy        (db_busy)
  );

  // RESULT BUFFER FILL
  logic        fill_clk;
  logic        fill_busy;
  logic        fill_wr_valid;
  logic        fill_wr_buf;
  logic [8:0]  fill_wr_addr;
  logic [31:0] fill_wr_data;
  logic [15:0] fill_bin1024;
  logic        fill_role;

  xta_clock_gate u_fill_gate (
    .clk     (core_clk),
    .rst_n   (core_rst_top_n),
    .enable  (fill_busy | code_valid | meas_abort),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  xta_fill u_fill (
    .clk           (fill_clk),
    .rst_n         (core_rst_top_n),
    .flush         (meas_abort),
    .in_valid      (code_valid),
    .in_code       (code),
    .in_bin        (code_tag[10:0]),
    .in_channel    (code_tag[12:11]),
    .channel_buf   (channel_buf),
    .role          (meas_role),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_buf   (fill_wr_buf),
    .fill_wr_addr  (fill_wr_addr),
    .fill_wr_data  (fill_wr_data),
    .fill_done     (fill_done),
    .fill_buf      (fill_buf),
    .fill_channel  (fill_channel),
    .fill_bin1024  (fill_bin1024),
    .fill_role     (fill_role),
    .busy          (fill_busy)
  );

  // RESULT PACKETS
  xta_result u_result (
    .clk            (core_clk),
    .rst_n          (core_rst_top_n),
    .scan_en        (scan_en),
    .res_word       (res_wr_data),
    .res_valid      (res_wr_valid),
    .res_ready      (res_wr_ready),
    .res_active     (res_wr_active),
    .res_taken      (res_taken),
    .fill_wr_valid  (fill_wr_valid),
    .fill_wr_buf    (fill_wr_buf),
    .fill_wr_addr   (fill_wr_addr),
    .fill_wr_data   (fill_wr_data),
    .fill_done      (fill_done),
    .fill_buf       (fill_buf),
    .fill_channel   (fill_channel),
    .fill_bin1024   (fill_bin1024),
    .fill_role      (fill_role),
    .buf_free       (buf_free),
    .meas_start     (meas_start),
    .meas_abort     (meas_abort),
    .status_pending (status_pending),
    .status_word0   (status_word0),
    .status_word1   (status_word1),
    .status_taken   (status_taken),
    .error_pending  (error_pending),
    .error_code     (error_code),
    .error_count    (error_count),
    .error_taken    (error_taken)
  );

endmodule
