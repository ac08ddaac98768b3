`timescale 1ns / 1fs

module xta_streams_tb;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_raw = 1'b1;
  logic fab_rst_raw = 1'b1;
  logic core_rst_n;
  logic fab_rst_n;

  // The core clock starts off the fabric edges so that the phase between
  // the two walks through all 32 positions of their 250 ns beat.
  initial begin
    #1.3;
    forever #3.90625 core_clk = ~core_clk;
  end

  always #5.0 fab_clk = ~fab_clk;

  xta_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  xta_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_raw),
    .scan_mode (1'b0),
    .rst_n_out (fab_rst_n)
  );

  // PORTS AND INTERNAL SIGNALS
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;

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
  logic        core_alive_fab;

  logic        fab_in_reset_core;
  logic [1:0]  reg_pair;
  logic        reg_role;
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

  logic        fill_wr_valid;
  logic        fill_wr_buf;
  logic [8:0]  fill_wr_addr;
  logic [31:0] fill_wr_data;
  logic        fill_done;
  logic        fill_buf;
  logic [1:0]  fill_channel;
  logic [15:0] fill_bin1024;
  logic        fill_role;
  logic [1:0]  buf_free;

  // UNITS UNDER TEST
  xta_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (fab_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_alive_fab)
  );

  xta_sync #(.WIDTH(1)) u_res_taken_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (res_taken_fab),
    .q     (res_taken)
  );

  xta_fab_if u_fab_if (
    .clk             (fab_clk),
    .rst_n           (fab_rst_n),
    .scan_en         (1'b0),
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

  xta_async_fifo #(.WIDTH(33), .DEPTH(16)) u_cmd_fifo (
    .wr_clk    (fab_clk),
    .wr_rst_n  (fab_rst_n),
    .scan_en   (1'b0),
    .wr_valid  (cmd_wr_valid),
    .wr_data   (cmd_wr_data),
    .wr_ready  (cmd_wr_ready),
    .wr_active (cmd_wr_active),
    .wr_empty  (cmd_wr_empty),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (cmd_rd_valid),
    .rd_data   (cmd_rd_data),
    .rd_ready  (cmd_rd_ready),
    .rd_active (cmd_rd_active)
  );

  xta_async_fifo #(.WIDTH(33), .DEPTH(16)) u_res_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .scan_en   (1'b0),
    .wr_valid  (res_wr_valid),
    .wr_data   (res_wr_data),
    .wr_ready  (res_wr_ready),
    .wr_active (res_wr_active),
    .wr_empty  (res_wr_empty),
    .rd_clk    (fab_clk),
    .rd_rst_n  (fab_rst_n),
    .rd_valid  (res_rd_valid),
    .rd_data   (res_rd_data),
    .rd_ready  (res_rd_ready),
    .rd_active (res_rd_active)
  );

  xta_cmd_decode u_decode (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_en             (1'b0),
    .cmd_word            (cmd_rd_data),
    .cmd_valid           (cmd_rd_valid),
    .cmd_ready           (cmd_rd_ready),
    .cmd_active          (cmd_rd_active),
    .fab_in_reset_core   (fab_in_reset_core),
    .reg_pair            (reg_pair),
    .reg_role            (reg_role),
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

  xta_result u_result (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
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

  // BOOKKEEPING
  int errors = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "";
  int test_errors_start = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR [%s] %s", $realtime, test_name, message);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_errors_start = errors;
    $display("%t TEST %s", $realtime, name);
  endtask

  task automatic end_test();
    if (errors == test_errors_start) begin
      tests_passed++;
      $display("%t PASS %s", $realtime, test_name);
    end else begin
      tests_failed++;
      $display("%t FAIL %s (%0d errors)", $realtime, test_name, errors - test_errors_start);
    end
  endtask

  // PATTERNS
  function automatic logic [31:0] fill_pattern(input int measurement, input int channel, input int address);
    return {measurement[7:0], channel[3:0], 2'b10, address[8:0], address[8:0] ^ 9'h1A5};
  endfunction

  function automatic logic [15:0] bin_pattern(input int measurement, input int channel);
    return {measurement[7:0], channel[3:0], 4'hB};
  endfunction

  function automatic logic [31:0] table_pattern(input int seed, input int index);
    logic [31:0] value;
    value = (seed * 32'h9E37_79B9) ^ (index * 32'h0101_0101) ^ {index[15:0], 16'h5A5A};
    return value;
  endfunction

  localparam logic [31:0] FILL_WORD = 32'h8000_8000;

  // PART D STUB
  // Starts one cycle after meas_start, fills one buffer per enabled channel
  // in index order and ends at the last fill, like the sequencer does.
  typedef enum logic [2:0] {
    STUB_IDLE,
    STUB_AVERAGE,
    STUB_NEXT,
    STUB_FILL,
    STUB_DONE,
    STUB_GAP
  } stub_state_t;

  stub_state_t stub_state;
  int          stub_delay = 40;
  bit          stub_gaps = 1'b0;
  bit          stub_incomplete_request = 1'b0;
  int          stub_measurement = 0;
  int          stub_count;
  int          stub_channel;
  int          stub_address;
  logic        stub_buf;
  int          starts_seen = 0;
  int          aborts_seen = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stub_state          <= STUB_IDLE;
      meas_active         <= 1'b0;
      meas_incomplete     <= 1'b0;
      seq_state           <= 3'd0;
      seq_trig_count      <= '0;
      seq_xform_cycles    <= '0;
      seq_last_incomplete <= 1'b0;
      seq_last_abort      <= 1'b0;
      fill_wr_valid       <= 1'b0;
      fill_wr_buf         <= 1'b0;
      fill_wr_addr        <= '0;
      fill_wr_data        <= '0;
      fill_done           <= 1'b0;
      fill_buf            <= 1'b0;
      fill_channel        <= '0;
      fill_bin1024        <= '0;
      fill_role           <= 1'b0;
    end else begin
      fill_wr_valid   <= 1'b0;
      fill_done       <= 1'b0;
      meas_incomplete <= 1'b0;
      if (meas_start) begin
        starts_seen++;
      end
      if (meas_abort) begin
        aborts_seen++;
      end
      if (meas_abort) begin
        if (stub_state != STUB_IDLE) begin
          seq_last_abort <= 1'b1;
        end
        stub_state  <= STUB_IDLE;
        meas_active <= 1'b0;
        seq_state   <= 3'd0;
      end else if (stub_incomplete_request) begin
        stub_incomplete_request = 1'b0;
        meas_incomplete     <= 1'b1;
        seq_last_incomplete <= 1'b1;
        stub_state          <= STUB_IDLE;
        meas_active         <= 1'b0;
        seq_state           <= 3'd0;
      end else begin
        case (stub_state)
          STUB_IDLE: begin
            if (meas_start) begin
              stub_measurement++;
              meas_active         <= 1'b1;
              seq_state           <= 3'd1;
              seq_last_abort      <= 1'b0;
              seq_last_incomplete <= 1'b0;
              seq_trig_count      <= 16'h1200 + 16'(stub_measurement);
              stub_count          <= stub_delay;
              stub_channel        <= 0;
              stub_state          <= STUB_AVERAGE;
            end
          end
          STUB_AVERAGE: begin
            if (stub_count == 0) begin
              seq_state        <= 3'd3;
              seq_xform_cycles <= 16'd2760;
              stub_state       <= STUB_NEXT;
            end else begin
              stub_count <= stub_count - 1;
            end
          end
          STUB_NEXT: begin
            if (stub_channel > 3) begin
              meas_active <= 1'b0;
              seq_state   <= 3'd0;
              stub_state  <= STUB_IDLE;
            end else if (!reg_mask[stub_channel]) begin
              stub_channel <= stub_channel + 1;
            end else if (buf_free != 2'b00) begin
              stub_buf     <= buf_free[0] ? 1'b0 : 1'b1;
              stub_address <= 0;
              stub_state   <= STUB_FILL;
            end
          end
          STUB_FILL: begin
            if (!stub_gaps || $urandom_range(0, 3) != 0) begin
              fill_wr_valid <= 1'b1;
              fill_wr_buf   <= stub_buf;
              fill_wr_addr  <= 9'(stub_address);
              fill_wr_data  <= fill_pattern(stub_measurement, stub_channel, stub_address);
              if (stub_address == 511) begin
                stub_state <= STUB_DONE;
              end
              stub_address <= stub_address + 1;
            end
          end
          STUB_DONE: begin
            fill_done    <= 1'b1;
            fill_buf     <= stub_buf;
            fill_channel <= 2'(stub_channel);
            fill_bin1024 <= bin_pattern(stub_measurement, stub_channel);
            fill_role    <= reg_role;
            stub_channel <= stub_channel + 1;
            stub_state   <= STUB_GAP;
          end
          default: begin
            // buf_free shows the fill in the cycle after fill_done
            stub_state <= STUB_NEXT;
          end
        endcase
      end
    end
  end

  // CHANNEL AND REFERENCE MONITOR
  logic [31:0] twiddle_seen [4][256];
  logic [31:0] offset_seen [4];
  logic [31:0] reference_seen [1024];
  int          twiddle_writes = 0;
  int          reference_writes = 0;
  int          offset_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && chan_cfg_valid != 4'd0) begin
      if (chan_cfg_table) begin
        if (chan_cfg_valid != 4'b1111) begin
          fail($sformatf("twiddle write to channels %b", chan_cfg_valid));
        end
        twiddle_writes++;
      end else begin
        offset_writes++;
        if (chan_cfg_addr != 8'd0) begin
          fail("offset write with a non-zero address");
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (chan_cfg_valid[channel]) begin
          if (chan_cfg_table) begin
            twiddle_seen[channel][chan_cfg_addr] = chan_cfg_data;
          end else begin
            offset_seen[channel] = chan_cfg_data;
          end
        end
      end
    end
    if (core_rst_n === 1'b1 && ref_wr_valid) begin
      reference_seen[ref_wr_addr] = ref_wr_data;
      reference_writes++;
    end
  end

  // HOST COMMAND SIDE
  logic [31:0] cmd_queue [$];
  bit          cmd_gaps = 1'b0;
  int          cmd_taken = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_raw) begin
      cmd_queue.delete();
      cmd_valid <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        void'(cmd_queue.pop_front());
        cmd_taken++;
      end
      if (cmd_valid && !cmd_ready) begin
        cmd_valid <= 1'b1;
      end else if (cmd_queue.size() != 0 && (!cmd_gaps || $urandom_range(0, 3) != 0)) begin
        cmd_valid <= 1'b1;
        cmd_data  <= cmd_queue[0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // HOST RESULT SIDE
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HELD
  } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  logic [31:0] rx_words [$];
  int          rx_total = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      rx_words.delete();
    end else if (res_valid && res_ready) begin
      rx_words.push_back(res_data);
      rx_total++;
    end
    case (ready_mode)
      READY_ALWAYS: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= ($urandom_range(0, 3) != 0);
      default:      res_ready <= 1'b0;
    endcase
  end

  // STREAM CHECKS
  // An offered word must stay until taken, also across a core reset. No
  // word may be taken while a domain is in reset, once the fabric side has
  // had three cycles to see it.
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  logic        previous_fab_rst_n = 1'b0;
  int          core_reset_age = 0;
  bit          checks_on = 1'b0;   // from the first clock edges in reset on
  logic [15:0] frame_remaining = '0;

  always @(posedge fab_clk) begin
    if (!core_rst_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end
    if (fab_rst_n && previous_fab_rst_n && previous_valid && !previous_ready) begin
      if (!res_valid) begin
        fail("offered result word withdrawn");
      end else if (res_data != previous_data) begin
        fail($sformatf("offered result word changed from %08h to %08h", previous_data, res_data));
      end
    end
    if (checks_on && !fab_rst_n && cmd_ready) begin
      fail("cmd_ready high during fabric reset");
    end
    if (checks_on && !fab_rst_n && res_valid) begin
      fail("res_valid high during fabric reset");
    end
    if (core_reset_age >= 3 && cmd_ready) begin
      fail("cmd_ready high during core reset");
    end
    if (core_reset_age >= 3 && res_valid && (!previous_valid || previous_ready)) begin
      fail("new result word offered during core reset");
    end
    previous_valid     <= res_valid;
    previous_ready     <= res_ready;
    previous_data      <= res_data;
    previous_fab_rst_n <= fab_rst_n;
  end

  // Control outputs are never unknown out of reset.
  always @(posedge fab_clk) begin
    if (fab_rst_n && ($isunknown(cmd_ready) || $isunknown(res_valid) || (res_valid && $isunknown(res_data)))) begin
      fail("unknown value on the fabric ports");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && ($isunknown({meas_start, meas_abort, chan_cfg_valid, ref_wr_valid, buf_free})
                       || $isunknown({status_pending, error_pending, res_wr_valid, cmd_rd_ready})
                       || $isunknown({reg_pair, reg_role, reg_mask, reg_shots, reg_delay, reg_interval})
                       || $isunknown({reg_threshold, reg_trig_limit, fab_in_reset_core}))) begin
      fail("unknown value on a core-side output");
    end
  end

  // Every packet on the result stream has the length of its type.
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      frame_remaining <= '0;
    end else if (res_valid && res_ready) begin
      if (frame_remaining == 16'd0) begin
        frame_remaining <= res_data[15:0];
        case (res_data[31:28])
          4'h8: if (res_data[15:0] != 16'd513 || res_data[23:17] != 7'd0 || res_data[27:26] != 2'd0) fail($sformatf("bad RESULT header %08h", res_data));
          4'h9: if (res_data[15:0] != 16'd2 || res_data[27:16] != 12'd0) fail($sformatf("bad STATUS header %08h", res_data));
          4'hA: if (res_data[15:0] != 16'd1 || res_data[27:24] != 4'd0 || res_data[23:16] == 8'd0 || res_data[23:16] > 8'd7) fail($sformatf("bad ERROR header %08h", res_data));
          default: fail($sformatf("word %08h where a header was due", res_data));
        endcase
      end else begin
        frame_remaining <= frame_remaining - 16'd1;
      end
    end
  end

  // HOST TASKS
  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic push_word(input logic [31:0] word);
    cmd_queue.push_back(word);
  endtask

  task automatic send_header(input int kind, input int address, input int length);
    push_word({4'(kind), 4'h0, 8'(address), 16'(length)});
  endtask

  task automatic send_register(input int address, input logic [31:0] value);
    send_header(1, address, 1);
    push_word(value);
  endtask

  task automatic send_twiddle(input int seed);
    send_header(2, 0, 256);
    for (int k = 0; k < 256; k++) begin
      push_word(table_pattern(seed, k));
    end
  endtask

  task automatic send_reference(input int seed);
    send_header(3, 0, 1024);
    for (int k = 0; k < 1024; k++) begin
      push_word(table_pattern(seed, k));
    end
  endtask

  task automatic send_start();
    send_header(4, 0, 0);
  endtask

  task automatic send_abort();
    send_header(5, 0, 0);
  endtask

  task automatic send_status();
    send_header(6, 0, 0);
  endtask

  task automatic wait_commands_taken(input int limit = 20000);
    int waited = 0;
    while ((cmd_queue.size() != 0 || cmd_valid) && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("commands not taken, %0d left", cmd_queue.size()));
      cmd_queue.delete();
    end
    // Let the last word cross and be decoded, also behind an ABORT's hold of
    // 17 core cycles
    fab_cycles(24);
  endtask

  task automatic get_word(output logic [31:0] word, input int limit = 20000);
    int waited = 0;
    while (rx_words.size() == 0 && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (rx_words.size() == 0) begin
      fail("result word expected, none came");
      word = 'x;
    end else begin
      word = rx_words.pop_front();
    end
  endtask

  task automatic expect_quiet(input int cycles);
    fab_cycles(cycles);
    if (rx_words.size() != 0) begin
      fail($sformatf("%0d unexpected result words, first %08h", rx_words.size(), rx_words[0]));
      rx_words.delete();
    end
  endtask

  task automatic expect_status(output logic [31:0] word0, output logic [31:0] word1);
    logic [31:0] header;
    get_word(header);
    if (header !== {4'h9, 4'h0, 8'h00, 16'd2}) begin
      fail($sformatf("STATUS header expected, got %08h", header));
    end
    get_word(word0);
    get_word(word1);
  endtask

  task automatic expect_error(input int code, input int count);
    logic [31:0] header;
    logic [31:0] payload;
    get_word(header);
    get_word(payload);
    if (header !== {4'hA, 4'h0, 8'(code), 16'd1}) begin
      fail($sformatf("ERROR header of code %0d expected, got %08h", code, header));
    end
    if (payload !== 32'(count)) begin
      fail($sformatf("ERROR count %0d expected, got %08h", count, payload));
    end
  endtask

  // Replies may be merged or not, depending on when the result side is free.
  task automatic expect_errors(input int code, input int total);
    logic [31:0] header;
    logic [31:0] payload;
    int seen;
    seen = 0;
    while (seen < total) begin
      get_word(header);
      get_word(payload);
      if (header !== {4'hA, 4'h0, 8'(code), 16'd1} || payload == 32'd0) begin
        fail($sformatf("ERROR packet of code %0d expected, got %08h %08h", code, header, payload));
        return;
      end
      seen += int'(payload);
    end
    if (seen != total) begin
      fail($sformatf("ERROR packets count %0d errors, expected %0d", seen, total));
    end
  endtask

  // Returns the index of the first fill word, or 513 if there is none.
  task automatic expect_result(input int measurement, input int channel, input logic role, output int fill_from);
    logic [31:0] header;
    logic [31:0] word;
    logic [31:0] expected;
    get_word(header);
    if (header !== {4'h8, 4'(channel), 7'h00, role, 16'd513}) begin
      fail($sformatf("RESULT header of channel %0d expected, got %08h", channel, header));
    end
    fill_from = 513;
    for (int index = 0; index < 513; index++) begin
      get_word(word);
      expected = (index < 512) ? fill_pattern(measurement, channel, index)
                               : {16'h0, bin_pattern(measurement, channel)};
      if (fill_from == 513 && word === expected) begin
        continue;
      end
      if (word === FILL_WORD) begin
        if (fill_from == 513) begin
          fill_from = index;
        end
      end else begin
        fail($sformatf("RESULT channel %0d word %0d is %08h, expected %08h", channel, index, word, expected));
        break;
      end
    end
  endtask

  task automatic check_status(input logic [31:0] word0, input int state, input int mask, input int role,
                              input int twiddle, input int reference);
    if (word0[2:0] != 3'(state)) fail($sformatf("status state %0d, expected %0d", word0[2:0], state));
    if (word0[7:4] != 4'(mask)) fail($sformatf("status mask %h, expected %h", word0[7:4], mask));
    if (word0[8] != 1'(role)) fail("status role wrong");
    if (word0[9] != 1'(twiddle)) fail($sformatf("status twiddle valid %0d, expected %0d", word0[9], twiddle));
    if (word0[10] != 1'(reference)) fail($sformatf("status reference valid %0d, expected %0d", word0[10], reference));
  endtask

  task automatic reset_core(input real length_ns = 160.0);
    core_rst_raw = 1'b0;
    #(length_ns);
    core_rst_raw = 1'b1;
  endtask

  task automatic reset_fab(input real length_ns = 160.0);
    fab_rst_raw = 1'b0;
    #(length_ns);
    fab_rst_raw = 1'b1;
  endtask

  task automatic reset_both(input real length_ns = 160.0);
    core_rst_raw = 1'b0;
    fab_rst_raw = 1'b0;
    #(length_ns);
    core_rst_raw = 1'b1;
    fab_rst_raw = 1'b1;
  endtask

  task automatic wait_rx(input int count, input int limit = 40000);
    int waited = 0;
    while (rx_words.size() < count && waited < limit) begin
      @(posedge fab_clk);
      waited++;
    end
    if (rx_words.size() < count) begin
      fail($sformatf("only %0d of %0d result words came", rx_words.size(), count));
    end
  endtask

  task automatic load_tables(input int seed);
    send_twiddle(seed);
    send_reference(seed + 1);
    wait_commands_taken();
  endtask

  task automatic check_tables(input int seed);
    for (int channel = 0; channel < 4; channel++) begin
      for (int k = 0; k < 256; k++) begin
        if (twiddle_seen[channel][k] !== table_pattern(seed, k)) begin
          fail($sformatf("twiddle word %0d of channel %0d is %08h", k, channel, twiddle_seen[channel][k]));
          return;
        end
      end
    end
    for (int k = 0; k < 1024; k++) begin
      if (reference_seen[k] !== table_pattern(seed + 1, k)) begin
        fail($sformatf("reference word %0d is %08h", k, reference_seen[k]));
        return;
      end
    end
  endtask

  // TESTS
  logic [31:0] word0;
  logic [31:0] word1;
  int          fill_from;
  int          measurement;
  int          base;

  task automatic test_registers();
    begin_test("registers");
    send_register(8'h00, 32'h0000_0C53);
    send_register(8'h01, 32'hFFFF_1234);
    send_register(8'h02, 32'h0000_8765);
    send_register(8'h03, 32'hABCD_0F7E);
    send_register(8'h10, 32'h0000_F111);
    send_register(8'h11, 32'h0000_0222);
    send_register(8'h12, 32'h0000_0333);
    send_register(8'h13, 32'hFFFF_F444);
    wait_commands_taken();
    if (reg_pair != 2'd3 || reg_role != 1'b0 || reg_mask != 4'h5 || reg_shots != 4'd8) begin
      fail($sformatf("CONTROL fields %0d %0d %h %0d", reg_pair, reg_role, reg_mask, reg_shots));
    end
    if (reg_delay != 16'h1234) fail("DELAY");
    if (reg_interval != 16'h8765) fail("INTERVAL");
    if (reg_threshold != 12'hF7E || reg_trig_limit != 16'hABCD) fail("THRESHOLD");
    if (offset_seen[0] != 32'h111 || offset_seen[1] != 32'h222 || offset_seen[2] != 32'h333 || offset_seen[3] != 32'h444) begin
      fail("offsets");
    end
    if (offset_writes != 4) fail($sformatf("%0d offset writes", offset_writes));
    send_register(8'h00, 32'h0000_0714);
    wait_commands_taken();
    if (reg_pair != 2'd0 || reg_role != 1'b1 || reg_mask != 4'h1 || reg_shots != 4'd7) fail("CONTROL second write");
    send_start();
    wait_commands_taken();
    expect_error(4, 1);
    if (starts_seen != 0) fail("START passed on with invalid tables");
    expect_quiet(50);
    end_test();
  endtask

  task automatic test_tables();
    begin_test("tables and status");
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 1, 1, 0, 0);
    send_twiddle(3);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 1, 1, 1, 0);
    send_reference(4);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 1, 1, 1, 1);
    check_tables(3);
    if (twiddle_writes != 256 || reference_writes != 1024) fail("table write counts");
    if (word1[31:16] != 16'd1) fail("error count in status");
    expect_quiet(50);
    end_test();
  endtask

  task automatic test_errors();
    int total;
    begin_test("errors");
    // UNKNOWN, consumed by its length, and the next command still decodes
    send_header(7, 0, 3);
    push_word({4'h1, 4'h0, 8'h01, 16'd1});
    push_word(32'h0000_0001);
    push_word({4'h6, 28'h0});
    send_register(8'h01, 32'h0000_0777);
    wait_commands_taken();
    expect_error(1, 1);
    if (reg_delay != 16'h0777) fail("command after UNKNOWN not decoded");
    // LENGTH on every known type
    send_header(1, 1, 2);
    push_word(32'h1);
    push_word(32'h2);
    wait_commands_taken();
    expect_error(2, 1);
    send_header(2, 0, 255);
    for (int k = 0; k < 255; k++) push_word(32'h5555_0000 + k);
    wait_commands_taken();
    expect_error(2, 1);
    send_header(3, 0, 1);
    push_word(32'h1);
    send_header(4, 0, 1);
    push_word(32'h1);
    send_header(5, 0, 2);
    push_word(32'h1);
    push_word(32'h1);
    send_header(6, 0, 1);
    push_word(32'h1);
    wait_commands_taken();
    expect_errors(2, 4);
    if (twiddle_writes != 256 || reference_writes != 1024) fail("refused load wrote a table");
    // ADDRESS
    send_register(8'h04, 32'h1);
    send_register(8'h14, 32'h1);
    send_register(8'hFF, 32'h1);
    wait_commands_taken();
    expect_errors(7, 3);
    // NOT_READY with an empty mask
    send_register(8'h00, 32'h0000_0000);
    send_start();
    wait_commands_taken();
    expect_error(4, 1);
    if (starts_seen != 0) fail("START passed on");
    // INCOMPLETE
    stub_incomplete_request = 1'b1;
    core_cycles(4);
    expect_error(6, 1);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    total = 1 + 1 + 1 + 1 + 4 + 3 + 1 + 1;
    if (word1[31:16] != 16'(total)) fail($sformatf("status error count %0d, expected %0d", word1[31:16], total));
    if (!word0[11]) fail("status last incomplete");
    expect_quiet(50);
    end_test();
  endtask

  task automatic test_busy();
    int cfg_before;
    begin_test("busy");
    stub_delay = 3000;
    send_register(8'h00, 32'h0000_0010);
    send_start();
    send_register(8'h01, 32'h0000_0999);
    send_twiddle(9);
    send_reference(9);
    send_start();
    send_status();
    cfg_before = twiddle_writes + reference_writes;
    wait_commands_taken();
    expect_errors(3, 4);
    expect_status(word0, word1);
    check_status(word0, 1, 1, 0, 1, 1);
    if (twiddle_writes + reference_writes != cfg_before) fail("refused loads wrote a table");
    if (reg_delay == 16'h0999) fail("refused REG_WRITE took effect");
    if (starts_seen != 1) fail($sformatf("%0d starts passed on", starts_seen));
    // ABORT, then START right behind it is taken as at idle
    send_abort();
    send_start();
    wait_commands_taken();
    if (aborts_seen != 1 || starts_seen != 2) fail($sformatf("abort %0d start %0d", aborts_seen, starts_seen));
    if (!meas_active) fail("START behind ABORT not taken");
    send_abort();
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 1, 0, 1, 1);
    if (!word0[12]) fail("status last abort");
    // ABORT at idle does nothing
    send_abort();
    wait_commands_taken();
    expect_quiet(100);
    stub_delay = 40;
    end_test();
  endtask

  task automatic test_measurement(input logic role);
    begin_test(role ? "measurement remote" : "measurement main");
    ready_mode = READY_RANDOM;
    stub_gaps = 1'b1;
    send_register(8'h00, {20'h0, 4'd3, 4'b1011, 1'b0, role, 2'd2});
    send_start();
    wait_commands_taken();
    measurement = stub_measurement;
    expect_result(measurement, 0, role, fill_from);
    if (fill_from != 513) fail("fill words in a whole packet");
    expect_result(measurement, 1, role, fill_from);
    if (fill_from != 513) fail("fill words in a whole packet");
    expect_result(measurement, 3, role, fill_from);
    if (fill_from != 513) fail("fill words in a whole packet");
    expect_quiet(200);
    if (meas_active) fail("measurement still active");
    stub_gaps = 1'b0;
    ready_mode = READY_ALWAYS;
    end_test();
  endtask

  task automatic test_backpressure();
    begin_test("backpressure status and abort");
    ready_mode = READY_HELD;
    send_register(8'h00, 32'h0000_00F0);
    send_start();
    wait_commands_taken();
    measurement = stub_measurement;
    // Results back up into the result FIFO and both buffers
    fab_cycles(3000);
    if (buf_free != 2'b00) fail("both buffers should be waiting");
    send_status();
    send_header(9, 0, 0);
    send_header(1, 1, 0);
    send_abort();
    send_status();
    wait_commands_taken(200);
    if (aborts_seen == 0) fail("ABORT not decoded under back-pressure");
    if (!status_pending || !error_pending) fail("replies not waiting");
    fab_cycles(500);
    ready_mode = READY_ALWAYS;
    expect_result(measurement, 0, 1'b0, fill_from);
    if (fill_from != 513) fail("started packet not completed");
    expect_error(1, 2);
    expect_status(word0, word1);
    check_status(word0, 0, 4'hF, 0, 1, 1);
    if (!word0[12]) fail("status last abort");
    expect_quiet(2000);
    if (buf_free != 2'b11) fail("buffers not freed after ABORT");
    end_test();
  endtask

  task automatic test_core_reset_command();
    int twiddle_before;
    int reference_before;
    begin_test("core reset mid twiddle load");
    cmd_gaps = 1'b1;
    send_twiddle(21);
    base = cmd_taken;
    wait (cmd_taken >= base + 120);
    twiddle_before = twiddle_writes;
    reset_core();
    wait_commands_taken();
    // Only words that were in the FIFO at the reset may have been written
    if (twiddle_writes - twiddle_before > 20) fail("twiddle words written after the core reset");
    twiddle_before = twiddle_writes;
    send_status();
    wait_commands_taken();
    expect_error(5, 1);
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 0);
    if (word1[31:16] != 0) fail("error count survived the core reset");
    if (twiddle_writes != twiddle_before) fail("dropped words were written");
    expect_quiet(50);
    end_test();

    begin_test("core reset mid reference load");
    load_tables(30);
    send_reference(22);
    base = cmd_taken;
    wait (cmd_taken >= base + 500);
    reference_before = reference_writes;
    reset_core();
    send_status();
    wait_commands_taken();
    if (reference_writes - reference_before > 20) fail("reference words written after the core reset");
    expect_error(5, 1);
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 0);
    expect_quiet(50);
    end_test();

    begin_test("core reset between header and payload");
    cmd_gaps = 1'b0;
    send_header(1, 8'h01, 1);
    wait_commands_taken();
    reset_core();
    fab_cycles(20);
    push_word(32'h0000_0456);
    send_register(8'h02, 32'h0000_0042);
    wait_commands_taken();
    expect_error(5, 1);
    if (reg_delay != 16'h0) fail("cut REG_WRITE took effect");
    if (reg_interval != 16'h0042) fail("command after the cut one not decoded");
    expect_quiet(50);
    cmd_gaps = 1'b0;
    end_test();
  endtask

  task automatic test_core_reset_result();
    int received;
    begin_test("core reset mid result");
    load_tables(40);
    send_register(8'h00, 32'h0000_0030);
    send_start();
    wait_commands_taken();
    measurement = stub_measurement;
    ready_mode = READY_RANDOM;
    wait_rx(150);
    ready_mode = READY_HELD;
    fab_cycles(4);
    if (!res_valid) fail("no word offered before the reset");
    received = rx_words.size();
    reset_core();
    fab_cycles(40);
    ready_mode = READY_ALWAYS;
    expect_result(measurement, 0, 1'b0, fill_from);
    if (fill_from == 513) fail("cut packet has no fill words");
    if (fill_from < received) fail("fill words before the reset point");
    $display("%t   cut packet filled from word %0d", $realtime, fill_from);
    expect_quiet(2000);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 0);
    expect_quiet(50);
    end_test();
  endtask

  task automatic test_fab_reset_command();
    int twiddle_before;
    begin_test("fabric reset mid twiddle load");
    load_tables(50);
    cmd_gaps = 1'b1;
    send_twiddle(51);
    base = cmd_taken;
    wait (cmd_taken >= base + 100);
    reset_fab();
    twiddle_before = twiddle_writes;
    fab_cycles(10);
    send_register(8'h03, 32'h0001_0002);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 1);
    if (twiddle_writes != twiddle_before) fail("twiddle words after the fabric reset");
    if (reg_threshold != 12'h002 || reg_trig_limit != 16'h0001) fail("command after the fabric reset");
    send_twiddle(52);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 1, 1);
    cmd_gaps = 1'b0;
    expect_quiet(50);
    end_test();
  endtask

  task automatic test_fab_reset_result();
    begin_test("fabric reset mid result");
    send_register(8'h00, 32'h0000_0030);
    send_start();
    wait_commands_taken();
    measurement = stub_measurement;
    ready_mode = READY_RANDOM;
    wait_rx(200);
    ready_mode = READY_HELD;
    send_status();
    send_header(0, 0, 0);
    wait_commands_taken();
    fab_cycles(50);
    if (!status_pending || !error_pending) fail("replies not waiting before the fabric reset");
    reset_fab();
    fab_cycles(10);
    if (status_pending || error_pending) fail("replies not dropped by the fabric reset");
    ready_mode = READY_RANDOM;
    expect_result(measurement, 0, 1'b0, fill_from);
    if (fill_from != 513) fail("packet not sent again in full");
    expect_result(measurement, 1, 1'b0, fill_from);
    if (fill_from != 513) fail("next packet cut");
    expect_quiet(2000);
    ready_mode = READY_ALWAYS;
    end_test();
  endtask

  task automatic test_both_resets();
    begin_test("both resets mid result and command");
    load_tables(60);
    send_register(8'h00, 32'h0000_0010);
    send_start();
    wait_commands_taken();
    ready_mode = READY_RANDOM;
    wait_rx(100);
    send_reference(61);
    base = cmd_taken;
    wait (cmd_taken >= base + 50);
    reset_both();
    fab_cycles(20);
    expect_quiet(2000);
    send_status();
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 0);
    if (word1 != 32'h0) fail("status word 1 after both resets");
    expect_quiet(50);
    ready_mode = READY_ALWAYS;
    end_test();
  endtask

  // The first command word is offered in the first fabric cycle after the
  // later reset ends, and the host takes results from that cycle on.
  task automatic first_access(input int kind);
    int waited;
    @(posedge fab_clk);
    #1.0;
    case (kind)
      0: begin
        core_rst_raw = 1'b0;
        #160.0;
        core_rst_raw = 1'b1;
      end
      1: begin
        fab_rst_raw = 1'b0;
        #160.0;
        fab_rst_raw = 1'b1;
      end
      default: begin
        core_rst_raw = 1'b0;
        fab_rst_raw = 1'b0;
        #160.0;
        core_rst_raw = 1'b1;
        fab_rst_raw = 1'b1;
      end
    endcase
    send_status();
    base = cmd_taken;
    waited = 0;
    @(posedge fab_clk);
    #0.5;
    if (!cmd_valid) fail("command not offered in the first cycle");
    while (cmd_taken == base && waited < 50) begin
      @(posedge fab_clk);
      #0.5;
      waited++;
    end
    if (waited > 8) fail($sformatf("first command taken %0d cycles after the reset", waited));
    $display("%t   first command taken %0d fabric cycles after the reset", $realtime, waited);
    wait_commands_taken();
    expect_status(word0, word1);
    check_status(word0, 0, 0, 0, 0, 0);
    expect_quiet(50);
  endtask

  task automatic test_first_access();
    begin_test("first access after core reset");
    first_access(0);
    end_test();
    begin_test("first access after fabric reset");
    first_access(1);
    end_test();
    begin_test("first access after both resets");
    first_access(2);
    end_test();
  endtask

  // Core resets during a run of REG_WRITEs, at 32 clock phases and at each
  // word of the two-word command. The framing must hold, so the last write
  // lands and STATUS answers.
  task automatic test_core_reset_sweep();
    logic [31:0] header;
    int cuts;
    begin_test("core reset sweep");
    cuts = 0;
    for (int step = 0; step < 32; step++) begin
      cmd_gaps = step[2];
      for (int k = 0; k < 40; k++) begin
        send_register(8'h01, 32'(step * 100 + k));
      end
      base = cmd_taken;
      wait (cmd_taken >= base + 20 + (step % 2));
      #(0.3125 * step);
      reset_core();
      send_status();
      wait_commands_taken();
      if (reg_delay != 16'(step * 100 + 39)) fail($sformatf("step %0d: last write lost, DELAY %0d", step, reg_delay));
      get_word(header);
      if (header == {4'hA, 4'h0, 8'd5, 16'd1}) begin
        get_word(header);
        if (header != 32'd1) fail("CUT count");
        cuts++;
        get_word(header);
      end
      if (header != {4'h9, 4'h0, 8'h00, 16'd2}) fail($sformatf("step %0d: STATUS header expected, got %08h", step, header));
      get_word(word0);
      get_word(word1);
      expect_quiet(20);
    end
    $display("%t   %0d of 32 core resets cut a command", $realtime, cuts);
    if (cuts == 0) fail("no reset of the sweep cut a command");
    cmd_gaps = 1'b0;
    end_test();
  endtask

  task automatic test_fab_reset_sweep();
    begin_test("fabric reset sweep");
    for (int step = 0; step < 32; step++) begin
      cmd_gaps = step[2];
      for (int k = 0; k < 40; k++) begin
        send_register(8'h02, 32'(step * 100 + k));
      end
      base = cmd_taken;
      wait (cmd_taken >= base + 20 + (step % 2));
      #(0.3125 * step);
      reset_fab();
      send_register(8'h02, 32'(step + 7000));
      send_status();
      wait_commands_taken();
      if (reg_interval != 16'(step + 7000)) fail($sformatf("step %0d: write after the reset lost", step));
      expect_status(word0, word1);
      expect_quiet(20);
    end
    cmd_gaps = 1'b0;
    end_test();
  endtask

  // Fabric resets at several phases of a result packet, each sent again whole.
  task automatic test_fab_reset_result_sweep();
    begin_test("fabric reset result sweep");
    for (int step = 0; step < 6; step++) begin
      send_register(8'h00, 32'h0000_0010);
      send_start();
      wait_commands_taken();
      measurement = stub_measurement;
      ready_mode = READY_RANDOM;
      wait_rx(1 + step * 97);
      #(0.77 * step);
      reset_fab();
      expect_result(measurement, 0, 1'b0, fill_from);
      if (fill_from != 513) fail("packet not sent again in full");
      expect_quiet(200);
    end
    ready_mode = READY_ALWAYS;
    end_test();
  endtask

  task automatic test_core_reset_result_sweep();
    begin_test("core reset result sweep");
    for (int step = 0; step < 6; step++) begin
      load_tables(80 + step);
      send_register(8'h00, 32'h0000_0010);
      send_start();
      wait_commands_taken();
      measurement = stub_measurement;
      ready_mode = READY_RANDOM;
      wait_rx(1 + step * 89);
      #(0.53 * step);
      reset_core();
      expect_result(measurement, 0, 1'b0, fill_from);
      expect_quiet(200);
    end
    ready_mode = READY_ALWAYS;
    end_test();
  endtask

  // MAIN
  // Both resets fall at the start, so that every unit sees an edge whatever
  // state it starts in.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    ready_mode = READY_ALWAYS;
    #0.5;
    core_rst_raw = 1'b0;
    fab_rst_raw = 1'b0;
    #20.0;
    checks_on = 1'b1;
    #30.0;
    core_rst_raw = 1'b1;
    fab_rst_raw = 1'b1;
    fab_cycles(20);

    test_registers();
    test_tables();
    test_errors();
    load_tables(3);
    test_busy();
    test_measurement(1'b0);
    test_measurement(1'b1);
    test_backpressure();
    test_core_reset_command();
    test_core_reset_result();
    test_fab_reset_command();
    test_fab_reset_result();
    test_both_resets();
    test_first_access();
    test_core_reset_sweep();
    test_fab_reset_sweep();
    load_tables(70);
    test_fab_reset_result_sweep();
    test_core_reset_result_sweep();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
