// Core-side command decoder with the register file, table loads and reply registers.
module xta_cmd_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command FIFO, read side
  input  logic [32:0] cmd_word,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_active,
  output logic        fab_in_reset_core,

  // Registers
  output logic [1:0]  reg_pair,
  output logic        reg_role,
  output logic        reg_fire_low,
  output logic [3:0]  reg_mask,
  output logic [3:0]  reg_shots,
  output logic [15:0] reg_delay,
  output logic [15:0] reg_interval,
  output logic [11:0] reg_threshold,
  output logic [15:0] reg_trig_limit,

  // Channel configuration
  output logic [3:0]  chan_cfg_valid,
  output logic        chan_cfg_table,
  output logic [7:0]  chan_cfg_addr,
  output logic [31:0] chan_cfg_data,

  // Reference table
  output logic        ref_wr_valid,
  output logic [9:0]  ref_wr_addr,
  output logic [31:0] ref_wr_data,

  // Measurement control
  output logic        meas_start,
  output logic        meas_abort,
  input  logic        meas_active,
  input  logic        meas_incomplete,

  // Sequencer status
  input  logic [2:0]  seq_state,
  input  logic [15:0] seq_trig_count,
  input  logic [15:0] seq_xform_cycles,
  input  logic        seq_last_incomplete,
  input  logic        seq_last_abort,

  // Replies
  output logic        status_pending,
  output logic [31:0] status_word0,
  output logic [31:0] status_word1,
  input  logic        status_taken,
  output logic        error_pending,
  output logic [7:0]  error_code,
  output logic [15:0] error_count,
  input  logic        error_taken
);

  localparam logic [7:0] ERROR_UNKNOWN    = 8'd1;
  localparam logic [7:0] ERROR_LENGTH     = 8'd2;
  localparam logic [7:0] ERROR_BUSY       = 8'd3;
  localparam logic [7:0] ERROR_NOT_READY  = 8'd4;
  localparam logic [7:0] ERROR_INCOMPLETE = 8'd6;
  localparam logic [7:0] ERROR_ADDRESS    = 8'd7;

  typedef enum logic [1:0] {
    PAYLOAD_NONE,
    PAYLOAD_REGISTER,
    PAYLOAD_TWIDDLE,
    PAYLOAD_REFERENCE
  } payload_t;

  logic        gclk;
  logic        wake;

  payload_t    payload;
  logic [9:0]  word_index;
  logic [7:0]  reg_address;
  logic        twiddle_valid;
  logic        reference_valid;
  logic        fab_was_active;
  logic        fab_drop;

  logic        abort_decoded;
  logic        start_wait;      // START sent, sequencer not yet seen active
  logic        abort_wait;      // ABORT sent, sequencer not yet seen idle
  logic [3:0]  wait_count;
  logic        abort_hold;      // ABORT decoded, partitions still reading their memories
  logic [3:0]  hold_count;
  logic        busy;

  logic [32:0] word;            // command word taken from the FIFO
  logic        word_valid;
  logic        header_in;
  logic        payload_in;
  logic [3:0]  cmd_type;
  logic [7:0]  cmd_address;
  logic [15:0] cmd_length;
  logic        address_known;
  logic        tables_valid;
  logic [7:0]  header_error;
  payload_t    header_payload;
  logic        accept_start;
  logic        accept_abort;
  logic        accept_status;

  logic [1:0]  error_events;
  logic [7:0]  error_first;
  logic [16:0] error_sum;
  logic [16:0] error_total_sum;
  logic [15:0] error_total;

  // CLOCK GATE
  // Every state change below follows one of these conditions.
  assign wake = cmd_valid
              | word_valid
              | meas_incomplete
              | status_taken
              | error_taken
              | (fab_was_active ^ cmd_active)
              | (|chan_cfg_valid)
              | ref_wr_valid
              | meas_start
              | abort_decoded
              | start_wait
              | abort_wait
              | abort_hold;

  xta_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (wake),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // INPUT REGISTER
  // After an ABORT the partitions finish the bin requests in flight, reading
  // their banks and twiddle table for up to 13 more cycles. The next word is
  // taken 16 cycles later, so that a table load or a first shot right behind
  // the ABORT meets idle partitions.
  assign cmd_ready = ~abort_hold & ~(header_in & accept_abort);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= cmd_valid & cmd_ready & cmd_active;
      if (cmd_valid && cmd_ready) begin
        word <= cmd_word;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      abort_hold <= 1'b0;
      hold_count <= '0;
    end else if (header_in && accept_abort) begin
      abort_hold <= 1'b1;
      hold_count <= '0;
    end else if (abort_hold) begin
      hold_count <= hold_count + 4'd1;
      if (hold_count == 4'd15) begin
        abort_hold <= 1'b0;
      end
    end
  end

  // HEADER DECODE
  assign header_in = word_valid & cmd_active & word[32];
  assign payload_in = word_valid & cmd_active & ~word[32];
  assign cmd_type = word[31:28];
  assign cmd_address = word[23:16];
  assign cmd_length = word[15:0];
  assign address_known = (cmd_address[7:2] == 6'h00) | (cmd_address[7:2] == 6'h04);
  assign tables_valid = twiddle_valid & reference_valid;
  assign busy = start_wait | (meas_active & ~abort_wait);

  // Malformed commands are reported ahead of refused ones.
  always_comb begin
    header_error   = 8'd0;
    header_payload = PAYLOAD_NONE;
    accept_start   = 1'b0;
    accept_abort   = 1'b0;
    accept_status  = 1'b0;
    case (cmd_type)
      4'd1: begin
        if (cmd_length != 16'd1) begin
          header_error = ERROR_LENGTH;
        end else if (!address_known) begin
          header_error = ERROR_ADDRESS;
        end else if (busy) begin
          header_error = ERROR_BUSY;
        end else begin
          header_payload = PAYLOAD_REGISTER;
        end
      end
      4'd2: begin
        if (cmd_length != 16'd256) begin
          header_error = ERROR_LENGTH;
        end else if (busy) begin
          header_error = ERROR_BUSY;
        end else begin
          header_payload = PAYLOAD_TWIDDLE;
        end
      end
      4'd3: begin
        if (cmd_length != 16'd1024) begin
          header_error = ERROR_LENGTH;
        end else if (busy) begin
          header_error = ERROR_BUSY;
        end else begin
          header_payload = PAYLOAD_REFERENCE;
        end
      end
      4'd4: begin
        if (cmd_length != 16'd0) begin
          header_error = ERROR_LENGTH;
        end else if (busy) begin
          header_error = ERROR_BUSY;
        end else if (reg_mask == 4'd0 || !tables_valid) begin
          header_error = ERROR_NOT_READY;
        end else begin
          accept_start = 1'b1;
        end
      end
      4'd5: begin
        if (cmd_length != 16'd0) begin
          header_error = ERROR_LENGTH;
        end else begin
          accept_abort = 1'b1;
        end
      end
      4'd6: begin
        if (cmd_length != 16'd0) begin
          header_error = ERROR_LENGTH;
        end else begin
          accept_status = 1'b1;
        end
      end
      default: begin
        header_error = ERROR_UNKNOWN;
      end
    endcase
  end

  // FABRIC RESET
  // The command in progress and any waiting reply belong to a fabric
  // session that has ended, so both are dropped when that reset is seen.
  assign fab_in_reset_core = ~cmd_active;
  assign fab_drop = fab_was_active & ~cmd_active;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fab_was_active <= 1'b0;
    end else begin
      fab_was_active <= cmd_active;
    end
  end

  // PAYLOAD
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      payload         <= PAYLOAD_NONE;
      word_index      <= '0;
      reg_address     <= '0;
      twiddle_valid   <= 1'b0;
      reference_valid <= 1'b0;
    end else if (!cmd_active) begin
      payload <= PAYLOAD_NONE;
    end else if (header_in) begin
      payload     <= header_payload;
      word_index  <= '0;
      reg_address <= cmd_address;
      if (header_payload == PAYLOAD_TWIDDLE) begin
        twiddle_valid <= 1'b0;
      end
      if (header_payload == PAYLOAD_REFERENCE) begin
        reference_valid <= 1'b0;
      end
    end else if (payload_in) begin
      word_index <= word_index + 10'd1;
      case (payload)
        PAYLOAD_REGISTER: begin
          payload <= PAYLOAD_NONE;
        end
        PAYLOAD_TWIDDLE: begin
          if (word_index == 10'd255) begin
            payload       <= PAYLOAD_NONE;
            twiddle_valid <= 1'b1;
          end
        end
        PAYLOAD_REFERENCE: begin
          if (word_index == 10'd1023) begin
            payload         <= PAYLOAD_NONE;
            reference_valid <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // REGISTER FILE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pair       <= '0;
      reg_role       <= 1'b0;
      reg_fire_low   <= 1'b0;
      reg_mask       <= '0;
      reg_shots      <= '0;
      reg_delay      <= '0;
      reg_interval   <= '0;
      reg_threshold  <= '0;
      reg_trig_limit <= '0;
    end else if (payload_in && payload == PAYLOAD_REGISTER) begin
      case (reg_address)
        8'h00: begin
          reg_pair     <= word[1:0];
          reg_role     <= word[2];
          reg_fire_low <= word[3];
          reg_mask     <= word[7:4];
          reg_shots    <= (word[11:8] > 4'd8) ? 4'd8 : word[11:8];
        end
        8'h01: begin
          reg_delay <= word[15:0];
        end
        8'h02: begin
          reg_interval <= word[15:0];
        end
        8'h03: begin
          reg_threshold  <= word[11:0];
          reg_trig_limit <= word[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // CHANNEL AND REFERENCE WRITES
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      chan_cfg_valid <= '0;
      chan_cfg_table <= 1'b0;
      chan_cfg_addr  <= '0;
      chan_cfg_data  <= '0;
      ref_wr_valid   <= 1'b0;
      ref_wr_addr    <= '0;
      ref_wr_data    <= '0;
    end else begin
      chan_cfg_valid <= '0;
      ref_wr_valid   <= 1'b0;
      if (payload_in && payload == PAYLOAD_TWIDDLE) begin
        chan_cfg_valid <= 4'b1111;
        chan_cfg_table <= 1'b1;
        chan_cfg_addr  <= word_index[7:0];
        chan_cfg_data  <= word[31:0];
      end
      if (payload_in && payload == PAYLOAD_REGISTER && reg_address[4]) begin
        chan_cfg_valid <= 4'b0001 << reg_address[1:0];
        chan_cfg_table <= 1'b0;
        chan_cfg_addr  <= 8'd0;
        chan_cfg_data  <= {20'h0, word[11:0]};
      end
      if (payload_in && payload == PAYLOAD_REFERENCE) begin
        ref_wr_valid <= 1'b1;
        ref_wr_addr  <= word_index;
        ref_wr_data  <= word[31:0];
      end
    end
  end

  // MEASUREMENT CONTROL
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      meas_start    <= 1'b0;
      abort_decoded <= 1'b0;
    end else begin
      meas_start    <= header_in & accept_start;
      abort_decoded <= header_in & accept_abort;
    end
  end

  // The strobe is qualified in its own cycle, in which meas_active is high
  // exactly when the sequencer takes it, so an ABORT that meets an idle block
  // reaches no unit, not even the result buffers still waiting to be sent.
  assign meas_abort = abort_decoded & meas_active;

  // The sequencer answers the strobes a few cycles later. Until it does,
  // a START counts as busy and the old measurement's meas_active is ignored
  // after an ABORT, so that a command right behind either is judged by the
  // state it will meet. The wait ends after 15 cycles in any case.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
      abort_wait <= 1'b0;
      wait_count <= '0;
    end else if (header_in && accept_start) begin
      start_wait <= 1'b1;
      wait_count <= '0;
    end else if (header_in && accept_abort) begin
      start_wait <= 1'b0;
      abort_wait <= 1'b1;
      wait_count <= '0;
    end else begin
      if (meas_incomplete || wait_count == 4'd15 || (meas_active && !abort_wait)) begin
        start_wait <= 1'b0;
      end
      if (!meas_active || wait_count == 4'd15) begin
        abort_wait <= 1'b0;
      end
      if (start_wait || abort_wait) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  // REPLIES
  always_comb begin
    error_events = {1'b0, header_in && header_error != 8'd0} + {1'b0, meas_incomplete};
    error_first = (header_in && header_error != 8'd0) ? header_error : ERROR_INCOMPLETE;
  end

  assign error_sum = {1'b0, error_count} + {15'h0, error_events};
  assign error_total_sum = {1'b0, error_total} + {15'h0, error_events};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_code    <= '0;
      error_count   <= '0;
    end else if (!error_pending || error_taken || fab_drop) begin
      if (error_events != 2'd0) begin
        error_pending <= 1'b1;
        error_code    <= error_first;
        error_count   <= {14'h0, error_events};
      end else begin
        error_pending <= 1'b0;
      end
    end else if (error_events != 2'd0) begin
      error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_total <= '0;
    end else if (error_events != 2'd0) begin
      error_total <= error_total_sum[16] ? 16'hFFFF : error_total_sum[15:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
    end else if (fab_drop || status_taken) begin
      status_pending <= 1'b0;
    end else if (header_in && accept_status) begin
      status_pending <= 1'b1;
    end
  end

  // STATUS WORDS
  assign status_word0 = {seq_trig_count, 3'b000, seq_last_abort, seq_last_incomplete,
                         reference_valid, twiddle_valid, reg_role, reg_mask, reg_fire_low, seq_state};
  assign status_word1 = {error_total, seq_xform_cycles};

endmodule
