// Port A words of bank 1 as its readers take them, from the bank and from its mutated copy.
module xta_bank1_read_check (
  input logic        clk,
  input logic        memory_clk,
  input logic        a_en,
  input logic        a_we,
  input logic [8:0]  a_addr,
  input logic [31:0] a_wdata,
  input logic [31:0] a_rdata,
  input logic        b_en,
  input logic        b_we,
  input logic [8:0]  b_addr,
  input logic [31:0] b_wdata,
  input logic        average_take,
  input logic        transform_enable,
  input logic        transform_take,
  input logic        readout_enable,
  input logic        readout_take
);

  logic [31:0] mutant_a_rdata;
  logic [31:0] mutant_b_rdata;
  logic        mutant_read_due;
  logic        missed;

  xta_mutant_sram_2p512x32 #(
    .A_LOAD_ALWAYS (1'b1)
  ) u_mutant (
    .clk      (memory_clk),
    .a_en     (a_en),
    .a_we     (a_we),
    .a_addr   (a_addr),
    .a_wdata  (a_wdata),
    .a_rdata  (mutant_a_rdata),
    .b_en     (b_en),
    .b_we     (b_we),
    .b_addr   (b_addr),
    .b_wdata  (b_wdata),
    .b_rdata  (mutant_b_rdata),
    .read_due (mutant_read_due)
  );

  // The averaging sum goes to the bank pins on the core clock, the other
  // readers take the word at an edge of their gated clocks.
  always_ff @(posedge clk) begin
    if ((average_take || (transform_enable && transform_take) || (readout_enable && readout_take))
        && a_rdata != mutant_a_rdata) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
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

// Port A read data goes to the averaging sum of its own bank (cycle 0 of
// phase 1, not a first shot), to the load pass operands, which take every
// bank, and to the second word of a readout pair from the bank it selects.
bind xta_channel xta_bank1_read_check u_bank1_check (
  .clk              (core_clk),
  .memory_clk       (memory_clk),
  .a_en             (bank_a_en[1]),
  .a_we             (bank_a_we[1]),
  .a_addr           (bank_a_addr[1]),
  .a_wdata          (bank_a_wdata[1]),
  .a_rdata          (bank_a_rdata[1]),
  .b_en             (bank_b_en[1]),
  .b_we             (1'b0),
  .b_addr           (bank_b_addr[1]),
  .b_wdata          (32'd0),
  .average_take     (u_average.write_valid & u_average.write_from_a[1] & ~u_average.write_first[1]),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3] & u_transform.load_pass),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3] & ~u_readout.wait_same[3] & (u_readout.wait_bank_b[3] == 2'd1))
);
