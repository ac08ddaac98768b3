// Memory clock enable with bank 1's read_due taken from its mutated copy.
module xta_bank1_due_check (
  input logic        memory_clk,
  input logic        memory_enable,
  input logic        other_terms,
  input logic        a_en,
  input logic        a_we,
  input logic [8:0]  a_addr,
  input logic [31:0] a_wdata,
  input logic        b_en,
  input logic [8:0]  b_addr
);

  logic [31:0] mutant_a_rdata;
  logic [31:0] mutant_b_rdata;
  logic        mutant_read_due;

  xta_mutant_sram_2p512x32 #(
    .B_DUE_STUCK (1'b1)
  ) u_mutant (
    .clk      (memory_clk),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_wdata  (a_wdata),
    .a_rdata  (mutant_a_rdata),
    .b_en     (b_en),
    .b_we     (1'b0),
    .b_addr   (b_addr),
    .b_wdata  (32'd0),
    .b_rdata  (mutant_b_rdata),
    .read_due (mutant_read_due)
  );

  // While both enables agree, the gated clocks agree and so does every register
  always_comb begin
    assert (memory_enable == (other_terms | mutant_read_due));
  end

endmodule

// The copy's macro shows bank 1's own outputs, so both copies see one memory.
module xta_replay_RM_IHPSG13_2P_512x32_c2_bm_bist (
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

  assign A_DOUT = u_bank1.a_dout;
  assign B_DOUT = u_bank1.b_dout;

endmodule

// Every term of the enable but bank 1's read_due
bind xta_channel xta_bank1_due_check u_bank1_due_check (
  .memory_clk    (memory_clk),
  .memory_enable (memory_enable),
  .other_terms   ((|next_a_en) | (|next_b_en) | next_tw_en | (|bank_a_en) | (|bank_b_en) | table_en
                  | bank_read_due[0] | (|bank_read_due[3:2]) | table_read_due),
  .a_en          (bank_a_en[1]),
  .a_we          (bank_a_we[1]),
  .a_addr        (bank_a_addr[1]),
  .a_wdata       (bank_a_wdata[1]),
  .b_en          (bank_b_en[1]),
  .b_addr        (bank_b_addr[1])
);
