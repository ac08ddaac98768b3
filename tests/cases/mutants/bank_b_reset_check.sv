// Port B words of every bank as their readers take them, from the banks and from the port B enables without their reset.
module xta_bank_b_reset_check (
  input logic             clk,
  input logic             rst_n,
  input logic             memory_clk,
  input logic             other_terms,
  input logic [3:0]       next_b_en,
  input logic [3:0]       gold_b_en,
  input logic [3:0][8:0]  b_addr,
  input logic [3:0][31:0] b_rdata,
  input logic [3:0]       a_en,
  input logic [3:0]       a_we,
  input logic [3:0][8:0]  a_addr,
  input logic [3:0]       a_read_done,
  input logic [3:0][31:0] b_stored,
  input logic [3:0][31:0] a_stored,
  input logic [3:0]       average_take,
  input logic             transform_enable,
  input logic             transform_take,
  input logic [3:0][1:0]  operand_bank,
  input logic             readout_enable,
  input logic             readout_take,
  input logic [1:0]       readout_bank
);

  logic [3:0]       mutant_b_en;
  logic             mutant_enable;
  logic             mutant_clk;
  logic [3:0][31:0] mutant_dout;
  logic [3:0]       mutant_read_done;
  logic [3:0][31:0] mutant_rdata;
  logic             missed;

  // MUTATED PIN REGISTERS
  // The enables load on the memory clock as before but are never cleared,
  // and the memory gate takes them and their read-done flags.
  assign mutant_enable = other_terms | (|mutant_b_en) | (|a_read_done) | (|mutant_read_done);

  xta_clock_gate u_mutant_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (mutant_enable),
    .scan_en (1'b0),
    .gclk    (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_b_en <= next_b_en;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    xta_shadow_port u_port (
      .clk          (mutant_clk),
      .men          (mutant_b_en[b]),
      .wen          (1'b0),
      .addr         (b_addr[b]),
      .din          (32'd0),
      .gold_clk     (memory_clk),
      .gold_men     (gold_b_en[b]),
      .gold_wen     (1'b0),
      .gold_addr    (b_addr[b]),
      .gold_din     (32'd0),
      .gold_stored  (b_stored[b]),
      .other_men    (a_en[b]),
      .other_wen    (a_we[b]),
      .other_addr   (a_addr[b]),
      .other_stored (a_stored[b]),
      .dout         (mutant_dout[b]),
      .read_done    (mutant_read_done[b]),
      .rdata        (mutant_rdata[b])
    );
  end

  // READERS
  // The averaging sum of a bank, the transform's operands and the first word
  // of a readout pair. A readout pair of one word takes port B twice.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (average_take[b] && mutant_rdata[b] != b_rdata[b]) begin
        missed <= 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (transform_enable && transform_take && mutant_rdata[operand_bank[slot]] != b_rdata[operand_bank[slot]]) begin
        missed <= 1'b1;
      end
    end
    if (readout_enable && readout_take && mutant_rdata[readout_bank] != b_rdata[readout_bank]) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
  end

endmodule

// Every term of the memory gate's enable but the port B enables and read-done flags
bind xta_channel xta_bank_b_reset_check u_bank_b_reset_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .memory_clk       (memory_clk),
  .other_terms      ((|next_a_en) | (|next_b_en) | next_tw_en | (|bank_a_en) | table_en | table_read_due),
  .next_b_en        (next_b_en),
  .gold_b_en        (bank_b_en),
  .b_addr           (bank_b_addr),
  .b_rdata          (bank_b_rdata),
  .a_en             (bank_a_en),
  .a_we             (bank_a_we),
  .a_addr           (bank_a_addr),
  .a_read_done      ({u_bank3.a_read_done, u_bank2.a_read_done, u_bank1.a_read_done, u_bank0.a_read_done}),
  .b_stored         ({u_bank3.u_macro.u_port_b.stored, u_bank2.u_macro.u_port_b.stored,
                      u_bank1.u_macro.u_port_b.stored, u_bank0.u_macro.u_port_b.stored}),
  .a_stored         ({u_bank3.u_macro.u_port_a.stored, u_bank2.u_macro.u_port_a.stored,
                      u_bank1.u_macro.u_port_a.stored, u_bank0.u_macro.u_port_a.stored}),
  .average_take     ({4{u_average.write_valid}} & ~u_average.write_from_a & ~u_average.write_first),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3]),
  .operand_bank     (u_transform.operand_bank),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3]),
  .readout_bank     (u_readout.wait_bank_a[3])
);
