// Complex multiply of readout bins by the inverse reference spectrum.
module xta_deconv #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 ref_wr_valid,
  input  logic [9:0]           ref_wr_addr,
  input  logic [31:0]          ref_wr_data,
  input  logic                 in_valid,
  input  logic [17:0]          in_re,
  input  logic [17:0]          in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [19:0]          out_re,
  output logic [19:0]          out_im,
  output logic [10:0]          out_bin,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // BIN COUNTER
  // Bins of one channel arrive in order 0 to 1024 and channels follow each
  // other, so the index is counted here instead of carried from the request.
  logic [10:0] bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else if (flush) begin
      bin <= '0;
    end else if (in_valid) begin
      bin <= bin[10] ? 11'd0 : bin + 11'd1;
    end
  end

  // REFERENCE MEMORY PIN REGISTERS
  // Table loads happen only between measurements; a load wins over a read.
  logic        read_request;
  logic        even_en;
  logic        even_we;
  logic [8:0]  even_addr;
  logic        odd_en;
  logic        odd_we;
  logic [8:0]  odd_addr;
  logic [31:0] write_data;
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;

  assign read_request = in_valid & ~ref_wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_en   <= 1'b0;
      even_we   <= 1'b0;
      even_addr <= '0;
      odd_en    <= 1'b0;
      odd_we    <= 1'b0;
      odd_addr  <= '0;
    end else begin
      even_en   <= (ref_wr_valid & ~ref_wr_addr[0]) | (read_request & ~bin[0]);
      even_we   <= ref_wr_valid & ~ref_wr_addr[0];
      even_addr <= ref_wr_valid ? ref_wr_addr[9:1] : bin[9:1];
      odd_en    <= (ref_wr_valid & ref_wr_addr[0]) | (read_request & bin[0]);
      odd_we    <= ref_wr_valid & ref_wr_addr[0];
      odd_addr  <= ref_wr_valid ? ref_wr_addr[9:1] : bin[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (ref_wr_valid) begin
      write_data <= ref_wr_data;
    end
  end

  xta_sram_1p512x32 u_ref0 (
    .clk   (clk),
    .en    (even_en),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (write_data),
    .rdata (even_rdata)
  );

  xta_sram_1p512x32 u_ref1 (
    .clk   (clk),
    .en    (odd_en),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (write_data),
    .rdata (odd_rdata)
  );

  // BIN DELAY TO MEET THE READ DATA
  logic [5:0]           valid;
  logic [17:0]          delay_re [3];
  logic [17:0]          delay_im [3];
  logic [10:0]          delay_bin [3];
  logic [TAG_WIDTH-1:0] delay_tag0;
  logic [TAG_WIDTH-1:0] delay_tag1;
  logic [TAG_WIDTH-1:0] delay_tag2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_re[0]  <= in_re;
    delay_im[0]  <= in_im;
    delay_bin[0] <= bin;
    delay_tag0 <= in_tag;
    delay_tag1 <= delay_tag0;
    delay_tag2 <= delay_tag1;
    for (int i = 1; i < 3; i++) begin
      delay_re[i]  <= delay_re[i-1];
      delay_im[i]  <= delay_im[i-1];
      delay_bin[i] <= delay_bin[i-1];
    end
  end

  // STAGE A: REFERENCE WORD
  // Word 0 of the even memory holds the real factors of bins 0 and 1024.
  logic [31:0]          ref_word;
  logic signed [17:0]   a_gre;
  logic signed [17:0]   a_gim;
  logic signed [15:0]   a_rre;
  logic signed [15:0]   a_rim;
  logic [10:0]          a_bin;
  logic [TAG_WIDTH-1:0] a_tag;

  assign ref_word = delay_bin[2][0] ? odd_rdata : even_rdata;

  always_ff @(posedge clk) begin
    a_gre <= delay_re[2];
    a_gim <= delay_im[2];
    a_bin <= delay_bin[2];
    a_tag <= delay_tag2;
    if (delay_bin[2][10]) begin
      a_rre <= ref_word[15:0];
      a_rim <= '0;
    end else if (delay_bin[2] == 11'd0) begin
      a_rre <= ref_word[31:16];
      a_rim <= '0;
    end else begin
      a_rre <= ref_word[31:16];
      a_rim <= ref_word[15:0];
    end
  end

  // STAGE B: PARTIAL PRODUCTS
  // The reference factor is split into a signed upper and an unsigned lower
  // byte so that each product is 18 x 9 bits.
  logic signed [25:0]   b_rr_high;
  logic signed [25:0]   b_rr_low;
  logic signed [25:0]   b_ii_high;
  logic signed [25:0]   b_ii_low;
  logic signed [25:0]   b_ri_high;
  logic signed [25:0]   b_ri_low;
  logic signed [25:0]   b_ir_high;
  logic signed [25:0]   b_ir_low;
  logic [10:0]          b_bin;
  logic [TAG_WIDTH-1:0] b_tag;

  always_ff @(posedge clk) begin
    b_rr_high <= 26'(a_gre) * 26'($signed(a_rre[15:8]));
    b_rr_low  <= 26'(a_gre) * 26'($signed({1'b0, a_rre[7:0]}));
    b_ii_high <= 26'(a_gim) * 26'($signed(a_rim[15:8]));
    b_ii_low  <= 26'(a_gim) * 26'($signed({1'b0, a_rim[7:0]}));
    b_ri_high <= 26'(a_gre) * 26'($signed(a_rim[15:8]));
    b_ri_low  <= 26'(a_gre) * 26'($signed({1'b0, a_rim[7:0]}));
    b_ir_high <= 26'(a_gim) * 26'($signed(a_rre[15:8]));
    b_ir_low  <= 26'(a_gim) * 26'($signed({1'b0, a_rre[7:0]}));
    b_bin     <= a_bin;
    b_tag     <= a_tag;
  end

  // STAGE C: ROUNDED PRODUCT
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;

  assign product_re = ((36'(b_rr_high) - 36'(b_ii_high)) <<< 8)
                    + 36'(b_rr_low) - 36'(b_ii_low) + 36'sd16384;
  assign product_im = ((36'(b_ri_high) + 36'(b_ir_high)) <<< 8)
                    + 36'(b_ri_low) + 36'(b_ir_low) + 36'sd16384;

  always_ff @(posedge clk) begin
    out_re  <= product_re[34:15];
    out_im  <= product_im[34:15];
    out_bin <= b_bin;
    out_tag <= b_tag;
  end

  assign out_valid = valid[5];
  assign busy      = (|valid) | even_en | odd_en;

endmodule
