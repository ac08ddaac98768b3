// Result stream packet builder with the two result buffers.
module xta_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Result FIFO, write side
  output logic [32:0] res_word,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        res_active,
  input  logic        res_taken,       // toggles as the host takes a RESULT packet's last word

  // Buffer fill
  input  logic        fill_wr_valid,
  input  logic        fill_wr_buf,
  input  logic [8:0]  fill_wr_addr,
  input  logic [31:0] fill_wr_data,
  input  logic        fill_done,
  input  logic        fill_buf,
  input  logic [1:0]  fill_channel,
  input  logic [15:0] fill_bin1024,
  input  logic        fill_role,
  output logic [1:0]  buf_free,

  // Measurement control
  input  logic        meas_start,
  input  logic        meas_abort,

  // Replies
  input  logic        status_pending,
  input  logic [31:0] status_word0,
  input  logic [31:0] status_word1,
  output logic        status_taken,
  input  logic        error_pending,
  input  logic [7:0]  error_code,
  input  logic [15:0] error_count,
  output logic        error_taken
);

  localparam int SKID_DEPTH = 4;

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_DATA,
    SEND_BIN1024,
    SEND_DRAIN,
    SEND_STATUS0,
    SEND_STATUS1,
    SEND_ERROR
  } send_t;

  logic        gclk;
  logic        wake;

  send_t       state;
  logic [1:0]  full;            // buffer holds a packet not yet completely sent
  logic        head;            // older buffer when both are full
  logic        current;         // buffer of the packet in progress
  logic        started;         // its header has been sent
  logic        taken_count;     // packets freed, modulo 2
  logic        dropping;        // fills after ABORT are not sent
  logic [1:0]  meta_channel [2];
  logic        meta_role [2];
  logic [15:0] bin1024 [2];
  logic [31:0] reply_word0;
  logic [31:0] reply_word1;

  logic        pick;
  logic        start_error;
  logic        start_status;
  logic        start_result;
  logic        take;
  logic        free_now;
  logic        fill_accept;
  logic [1:0]  full_next;

  logic [9:0]  read_addr;
  logic [8:0]  sent_count;
  logic [2:0]  read_pipe;       // reads in flight, by age
  logic [2:0]  occupancy;
  logic        issue;
  logic        pop;
  logic [31:0] skid [SKID_DEPTH];
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [2:0]  skid_count;

  logic [1:0]  sram_en;
  logic [1:0]  sram_we;
  logic [8:0]  sram_addr [2];
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata [2];
  logic [1:0]  write_request;
  logic [1:0]  read_request;

  // CLOCK GATE
  assign wake = fill_wr_valid
              | fill_done
              | meas_start
              | meas_abort
              | status_pending
              | error_pending
              | (|full)
              | (state != SEND_IDLE)
              | (|read_pipe)
              | (|sram_en);

  xta_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (wake),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // PACKET CHOICE
  // Replies go ahead of results at a packet boundary. A packet cut by a
  // fabric reset is taken again first and sent from its header.
  assign pick = started ? current : (full[head] ? head : ~head);
  assign start_error = (state == SEND_IDLE) & res_active & error_pending;
  assign start_status = (state == SEND_IDLE) & res_active & ~error_pending & status_pending;
  assign start_result = (state == SEND_IDLE) & res_active & ~error_pending & ~status_pending
                      & (|full) & (read_pipe == 3'd0) & ~free_now;

  always_comb begin
    res_valid = 1'b0;
    res_word  = {1'b0, skid[skid_read]};
    case (state)
      SEND_IDLE: begin
        res_valid = start_error | start_status | start_result;
        if (start_error) begin
          res_word = {1'b1, 4'hA, 4'h0, error_code, 16'd1};
        end else if (start_status) begin
          res_word = {1'b1, 4'h9, 4'h0, 8'h00, 16'd2};
        end else begin
          res_word = {1'b1, 4'h8, 2'b00, meta_channel[pick], 7'h00, meta_role[pick], 16'd513};
        end
      end
      SEND_DATA: begin
        res_valid = (skid_count != 3'd0);
      end
      SEND_BIN1024: begin
        res_valid = 1'b1;
        res_word  = {17'h0, bin1024[current]};
      end
      SEND_STATUS0, SEND_ERROR: begin
        res_valid = 1'b1;
        res_word  = {1'b0, reply_word0};
      end
      SEND_STATUS1: begin
        res_valid = 1'b1;
        res_word  = {1'b0, reply_word1};
      end
      default: begin
      end
    endcase
  end

  assign take = res_valid & res_ready;
  assign error_taken = start_error & res_ready;
  assign status_taken = start_status & res_ready;

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= SEND_IDLE;
      current     <= 1'b0;
      started     <= 1'b0;
      taken_count <= 1'b0;
      sent_count  <= '0;
      reply_word0 <= '0;
      reply_word1 <= '0;
    end else begin
      if (free_now) begin
        started     <= 1'b0;
        taken_count <= ~taken_count;
      end
      if (!res_active) begin
        state <= SEND_IDLE;
      end else begin
        case (state)
          SEND_IDLE: begin
            if (error_taken) begin
              reply_word0 <= {16'h0, error_count};
              state       <= SEND_ERROR;
            end else if (status_taken) begin
              reply_word0 <= status_word0;
              reply_word1 <= status_word1;
              state       <= SEND_STATUS0;
            end else if (start_result && res_ready) begin
              current    <= pick;
              started    <= 1'b1;
              sent_count <= '0;
              state      <= SEND_DATA;
            end
          end
          SEND_DATA: begin
            if (take) begin
              sent_count <= sent_count + 9'd1;
              if (sent_count == 9'd511) begin
                state <= SEND_BIN1024;
              end
            end
          end
          SEND_BIN1024: begin
            if (take) begin
              state <= SEND_DRAIN;
            end
          end
          SEND_DRAIN: begin
            if (free_now) begin
              state <= SEND_IDLE;
            end
          end
          SEND_STATUS0: begin
            if (take) begin
              state <= SEND_STATUS1;
            end
          end
          default: begin
            if (take) begin
              state <= SEND_IDLE;
            end
          end
        endcase
      end
    end
  end

  // BUFFER QUEUE
  // A buffer is kept until the host has taken its packet's last word, so a
  // fabric reset before then sends the packet again. The fabric side's flag
  // keeps its value through that reset, and the flag's synchronizer settles
  // long before the FIFO's status shows the reset released.
  assign free_now = started & (res_taken != taken_count);
  assign fill_accept = fill_done & ~dropping & ~meas_abort;

  always_comb begin
    full_next = full;
    if (free_now) begin
      full_next[current] = 1'b0;
    end
    if (meas_abort) begin
      full_next = started ? (full_next & (2'b01 << current)) : 2'b00;
    end
    if (fill_accept) begin
      full_next[fill_buf] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= '0;
      head     <= 1'b0;
      dropping <= 1'b0;
    end else begin
      full <= full_next;
      if (fill_accept && !full_next[~fill_buf]) begin
        head <= fill_buf;
      end else if (free_now) begin
        head <= ~current;
      end
      if (meas_abort) begin
        dropping <= 1'b1;
      end else if (meas_start) begin
        dropping <= 1'b0;
      end
    end
  end

  assign buf_free = ~full;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      meta_channel[0] <= '0;
      meta_channel[1] <= '0;
      meta_role[0]    <= 1'b0;
      meta_role[1]    <= 1'b0;
      bin1024[0]      <= '0;
      bin1024[1]      <= '0;
    end else if (fill_accept) begin
      meta_channel[fill_buf] <= fill_channel;
      meta_role[fill_buf]    <= fill_role;
      bin1024[fill_buf]      <= fill_bin1024;
    end
  end

  // BUFFER READS
  // A read presented in cycle t returns its word in cycle t+3. Reads are
  // issued only while the skid buffer has room for every word in flight.
  assign pop = (state == SEND_DATA) & take;
  assign occupancy = skid_count + {2'b00, read_pipe[0]} + {2'b00, read_pipe[1]} + {2'b00, read_pipe[2]};
  assign issue = (state == SEND_DATA) & res_active & ~read_addr[9]
               & ((occupancy < SKID_DEPTH[2:0]) | pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], issue};
      if (state == SEND_IDLE) begin
        read_addr <= '0;
      end else if (issue) begin
        read_addr <= read_addr + 10'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else if (state != SEND_DATA || !res_active) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_count <= '0;
    end else begin
      if (read_pipe[2]) begin
        skid_write <= skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'b00, read_pipe[2]} - {2'b00, pop};
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pipe[2] && state == SEND_DATA) begin
      skid[skid_write] <= sram_rdata[current];
    end
  end

  // RESULT BUFFERS
  // Requests go through flops at the macro pins. The fill never targets
  // the buffer being read, because buf_free keeps it away.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_request[b] = fill_wr_valid & (fill_wr_buf == b[0]);
      read_request[b]  = issue & (current == b[0]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en      <= '0;
      sram_we      <= '0;
      sram_addr[0] <= '0;
      sram_addr[1] <= '0;
      sram_wdata   <= '0;
    end else begin
      sram_en <= write_request | read_request;
      sram_we <= write_request;
      for (int b = 0; b < 2; b++) begin
        if (write_request[b]) begin
          sram_addr[b] <= fill_wr_addr;
        end else if (read_request[b]) begin
          sram_addr[b] <= read_addr[8:0];
        end
      end
      if (fill_wr_valid) begin
        sram_wdata <= fill_wr_data;
      end
    end
  end

  xta_sram_1p512x32 u_res0 (
    .clk   (gclk),
    .en    (sram_en[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[0])
  );

  xta_sram_1p512x32 u_res1 (
    .clk   (gclk),
    .en    (sram_en[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata),
    .rdata (sram_rdata[1])
  );

endmodule
