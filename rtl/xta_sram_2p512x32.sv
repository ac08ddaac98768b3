// Two-port 512x32 SRAM with a read-data register on each port.
module xta_sram_2p512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  output logic        read_due  // a read-data register loads at the next edge
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_done;
  logic        b_read_done;

  // REN is tied high so that MEN and WEN come straight from the pin flops.
  // A write then also drives DOUT, which the read-data register ignores.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_we),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_we),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  assign read_due = a_read_done | b_read_done;

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    a_read_done <= a_en & ~a_we;
    b_read_done <= b_en & ~b_we;
  end

  always_ff @(posedge clk) begin
    if (a_read_done) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_done) begin
      b_rdata <= b_dout;
    end
  end

endmodule
