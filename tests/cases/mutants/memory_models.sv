// SRAM macros for the mutant proofs, with read data that holds between accesses.

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  xta_proof_port u_port_a (
    .clk  (A_CLK),
    .men  (A_MEN),
    .wen  (A_WEN),
    .addr (A_ADDR),
    .din  (A_DIN),
    .dout (A_DOUT)
  );

  xta_proof_port u_port_b (
    .clk  (B_CLK),
    .men  (B_MEN),
    .wen  (B_WEN),
    .addr (B_ADDR),
    .din  (B_DIN),
    .dout (B_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  xta_proof_port u_port_a (
    .clk  (A_CLK),
    .men  (A_MEN),
    .wen  (A_WEN),
    .addr ({1'b0, A_ADDR}),
    .din  (A_DIN),
    .dout (A_DOUT)
  );

endmodule

// One port as the kit's model behaves with REN tied high and the bit mask all
// ones: a write puts the written word on DOUT, a read the stored word, and no
// access leaves DOUT as it was. The stored word comes from a box that the
// proofs cut out, so it is free in every cycle and the same in both designs,
// while its inputs are compared. Both designs must therefore make the same
// accesses.
module xta_proof_port (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] stored;

  // The address counts only with MEN, the data only with a write
  xta_proof_array u_array (
    .read  (men & ~wen),
    .write (men & wen),
    .addr  (men ? addr : 9'd0),
    .data  ((men & wen) ? din : 32'd0),
    .word  (stored)
  );

  always_ff @(posedge clk) begin
    if (men & wen) begin
      dout <= din;
    end else if (men) begin
      dout <= stored;
    end
  end

endmodule
