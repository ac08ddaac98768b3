// Single-port 256x32 SRAM with its read-data register.
module xta_sram_1p256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        read_due  // the read-data register loads at the next edge
);

  logic [31:0] dout;
  logic        read_done;  // access at the last edge was a read

  // REN is tied high so that MEN and WEN come straight from the pin flops.
  // A write then also drives DOUT, which the read-data register ignores.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  assign read_due = read_done;

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_done <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= dout;
    end
  end

endmodule
