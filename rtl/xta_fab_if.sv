// Fabric-side framing of the command and result streams.
module xta_fab_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Command port
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // Result port
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_taken,        // toggles as the host takes a RESULT packet's last word

  // Core side out of reset, cleared as core_rst_n falls
  input  logic        core_alive,

  // Command FIFO, write side
  output logic [32:0] cmd_fifo_data,
  output logic        cmd_fifo_valid,
  input  logic        cmd_fifo_ready,
  input  logic        cmd_fifo_active,

  // Result FIFO, read side
  input  logic [32:0] res_fifo_data,
  input  logic        res_fifo_valid,
  output logic        res_fifo_ready,
  input  logic        res_fifo_active
);

  localparam logic [31:0] FILL_WORD  = 32'h8000_8000;
  localparam logic [31:0] CUT_HEADER = {4'hA, 4'h0, 8'd5, 16'd1};

  typedef enum logic [1:0] {
    SOURCE_FIFO,
    SOURCE_FILL,
    SOURCE_CUT
  } source_t;

  logic [15:0] cmd_remaining;   // payload words still to come
  logic        cmd_dropping;    // rest of a cut command is taken and dropped
  logic        cmd_header;
  logic        cmd_take;
  logic [15:0] cut_count;       // cut commands not yet reported
  logic        cut_new;
  logic        cut_sent;

  logic [15:0] res_remaining;   // payload words still to offer
  source_t     res_source;
  logic [15:0] cut_reported;
  logic        out_free;
  logic        offer;
  logic [31:0] offer_word;
  logic [15:0] offer_remaining;
  source_t     offer_source;
  logic        offer_from_fifo;
  logic        discard;
  logic        res_result;      // packet in progress is a RESULT packet of the core side
  logic        offer_last;
  logic        out_last;        // output register holds a RESULT packet's last word

  // COMMAND FRAMING
  assign cmd_header = (cmd_remaining == 16'd0);
  assign cmd_ready = core_alive & (cmd_dropping ? cmd_fifo_active : cmd_fifo_ready);
  assign cmd_fifo_valid = cmd_valid & ~cmd_dropping & core_alive;
  assign cmd_fifo_data = {cmd_header, cmd_data};
  assign cmd_take = cmd_valid & cmd_ready;
  assign cut_new = ~cmd_fifo_active & ~cmd_header & ~cmd_dropping;
  assign cut_sent = out_free & offer & (offer_source == SOURCE_CUT) & (res_remaining == 16'd0);

  // The framing counter loads only while a word is offered
  logic count_clk;

  xta_clock_gate u_count_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (cmd_valid),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_remaining <= '0;
    end else if (cmd_take) begin
      if (cmd_header) begin
        cmd_remaining <= cmd_data[15:0];
      end else begin
        cmd_remaining <= cmd_remaining - 16'd1;
      end
    end
  end

  // A core reset in the middle of a command loses the words already sent on,
  // so the rest is dropped here and the command is reported as CUT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_dropping <= 1'b0;
    end else if (cut_new) begin
      cmd_dropping <= 1'b1;
    end else if (cmd_take && cmd_remaining == 16'd1) begin
      cmd_dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_count <= '0;
    end else if (cut_sent) begin
      cut_count <= {15'h0, cut_new};
    end else if (cut_new && cut_count != 16'hFFFF) begin
      cut_count <= cut_count + 16'd1;
    end
  end

  // RESULT SOURCE
  // Between packets a CUT report goes ahead of the FIFO. Inside a packet
  // that the core side lost to its reset, fill words complete the stated
  // length. Nothing new is offered while the result FIFO is in reset.
  always_comb begin
    offer           = 1'b0;
    offer_word      = res_fifo_data[31:0];
    offer_remaining = res_remaining;
    offer_source    = res_source;
    offer_from_fifo = 1'b0;
    discard         = 1'b0;
    if (res_fifo_active) begin
      if (res_remaining != 16'd0) begin
        offer_remaining = res_remaining - 16'd1;
        case (res_source)
          SOURCE_FILL: begin
            offer      = 1'b1;
            offer_word = FILL_WORD;
          end
          SOURCE_CUT: begin
            offer      = 1'b1;
            offer_word = {16'h0, cut_reported};
          end
          default: begin
            offer           = res_fifo_valid;
            offer_from_fifo = res_fifo_valid;
          end
        endcase
      end else if (cut_count != 16'd0 && !cmd_dropping) begin
        offer           = 1'b1;
        offer_word      = CUT_HEADER;
        offer_remaining = 16'd1;
        offer_source    = SOURCE_CUT;
      end else if (res_fifo_valid && res_fifo_data[32]) begin
        offer           = 1'b1;
        offer_remaining = res_fifo_data[15:0];
        offer_source    = SOURCE_FIFO;
        offer_from_fifo = 1'b1;
      end else begin
        // Stray payload words between packets are dropped
        discard = res_fifo_valid;
      end
    end
  end

  assign out_free = ~res_valid | res_ready;
  assign res_fifo_ready = (out_free & offer_from_fifo) | discard;

  // OUTPUT REGISTER
  // Reset by the fabric reset alone, so an offered word survives a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (out_free) begin
      res_valid <= offer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (out_free && offer) begin
      res_data <= offer_word;
    end
  end

  // LAST WORD TAKEN
  // The core side frees a result buffer when this flag toggles. The fabric
  // reset leaves it alone, so a packet whose last word was taken before the
  // reset is not sent again. The core reset clears it, as it clears the
  // buffers, and a word loaded before that reset does not count.
  assign offer_last = offer_from_fifo & res_result & (res_remaining != 16'd0) & (offer_remaining == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (!core_alive) begin
      out_last <= 1'b0;
    end else if (out_free) begin
      out_last <= offer_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_alive) begin
      res_taken <= 1'b0;
    end else if (res_valid && res_ready && out_last) begin
      res_taken <= ~res_taken;
    end
  end

  // RESULT FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_remaining <= '0;
      res_source    <= SOURCE_FIFO;
      res_result    <= 1'b0;
      cut_reported  <= '0;
    end else begin
      if (out_free && offer) begin
        res_remaining <= offer_remaining;
        res_source    <= offer_source;
        if (res_remaining == 16'd0) begin
          res_result <= offer_from_fifo & (res_fifo_data[31:28] == 4'h8);
        end
        if (cut_sent) begin
          cut_reported <= cut_count;
        end
      end
      if (!res_fifo_active && res_remaining != 16'd0 && res_source == SOURCE_FIFO) begin
        res_source <= SOURCE_FILL;
      end
    end
  end

endmodule
