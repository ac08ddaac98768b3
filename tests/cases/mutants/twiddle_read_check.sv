// Twiddle words as the consumers take them, from the table and from its mutated copy.
module xta_twiddle_read_check (
  input logic        clk,
  input logic        memory_clk,
  input logic        en,
  input logic        we,
  input logic [7:0]  addr,
  input logic [31:0] wdata,
  input logic [31:0] rdata,
  input logic        transform_enable,
  input logic        transform_take,
  input logic        readout_enable,
  input logic        readout_take
);

  logic [31:0] mutant_rdata;
  logic        mutant_read_due;
  logic        missed;

  xta_mutant_sram_1p256x32 u_mutant (
    .clk      (memory_clk),
    .en       (en),
    .we       (we),
    .addr     (addr),
    .wdata    (wdata),
    .rdata    (mutant_rdata),
    .read_due (mutant_read_due)
  );

  // A consumer register takes the word only at an edge of its gated clock
  always_ff @(posedge clk) begin
    if (((transform_enable && transform_take) || (readout_enable && readout_take))
        && rdata != mutant_rdata) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
  end

endmodule

// The copy's macro shows the table macro's own output, so both copies see one memory.
module xta_replay_RM_IHPSG13_1P_256x32_c2_bm_bist (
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

  assign A_DOUT = u_twiddle.dout;

endmodule

// The readers of the table are the twiddle maps of the transform (loaded
// into w_lane and w_second) and of the readout (loaded into v_re and v_im).
bind xta_channel xta_twiddle_read_check u_twiddle_check (
  .clk              (core_clk),
  .memory_clk       (memory_clk),
  .en               (u_twiddle.en),
  .we               (u_twiddle.we),
  .addr             (u_twiddle.addr),
  .wdata            (u_twiddle.wdata),
  .rdata            (u_twiddle.rdata),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3] | u_transform.twiddle_second_data),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3])
);
