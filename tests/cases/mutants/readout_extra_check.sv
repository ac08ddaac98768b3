// Port B words of every bank taken only while no extra read of a mutated readout has replaced them.
module xta_readout_extra_check (
  input logic             clk,
  input logic             rst_n,
  input logic             readout_clk,
  input logic             readout_owns,
  input logic             other_terms,
  input logic [3:0]       a_read_done,
  input logic             bin_req,
  input logic [10:0]      bin_index,
  input logic [3:0][31:0] a_rdata,
  input logic [3:0][31:0] b_rdata,
  input logic [31:0]      tw_rdata,
  input logic [3:0]       next_b_en,
  input logic [3:0]       gold_requests,
  input logic [3:0]       gold_b_en,
  input logic [3:0]       average_take,
  input logic             transform_enable,
  input logic             transform_take,
  input logic [3:0][1:0]  operand_bank,
  input logic             readout_enable,
  input logic             readout_take,
  input logic [1:0]       readout_bank
);

  logic [3:0]       copy_a_en;
  logic [3:0]       copy_a_we;
  logic [3:0][8:0]  copy_a_addr;
  logic [3:0][31:0] copy_a_wdata;
  logic [3:0]       copy_b_en;
  logic [3:0]       copy_b_we;
  logic [3:0][8:0]  copy_b_addr;
  logic [3:0][31:0] copy_b_wdata;
  logic             copy_tw_en;
  logic [7:0]       copy_tw_addr;
  logic             copy_valid;
  logic [17:0]      copy_re;
  logic [17:0]      copy_im;

  logic [3:0]       mutant_next_b_en;
  logic [3:0]       mutant_b_en;
  logic [3:0]       mutant_b_done;
  logic [3:0]       extra;         // a read at the last edge that the original did not make
  logic [3:0]       replaced;      // the read-data register holds such a read's word
  logic             mutant_enable;
  logic             mutant_clk;
  logic             missed;

  // MUTATED READOUT
  // Its requests do not depend on the words it reads, so the original's
  // words drive it, and its own state stays the original's.
  xta_mutant_readout u_copy (
    .clk       (readout_clk),
    .rst_n     (rst_n),
    .bin_req   (bin_req),
    .bin_index (bin_index),
    .a_en      (copy_a_en),
    .a_we      (copy_a_we),
    .a_addr    (copy_a_addr),
    .a_wdata   (copy_a_wdata),
    .a_rdata   (a_rdata),
    .b_en      (copy_b_en),
    .b_we      (copy_b_we),
    .b_addr    (copy_b_addr),
    .b_wdata   (copy_b_wdata),
    .b_rdata   (b_rdata),
    .tw_en     (copy_tw_en),
    .tw_addr   (copy_tw_addr),
    .tw_rdata  (tw_rdata),
    .bin_valid (copy_valid),
    .bin_re    (copy_re),
    .bin_im    (copy_im)
  );

  // MUTANT'S PORT B ENABLES
  // Both address registers load at every request of the original, so a read
  // that both make is at one address.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mutant_next_b_en[b] = readout_owns ? copy_b_en[b] : next_b_en[b];
    end
  end

  assign mutant_enable = other_terms | (|mutant_next_b_en) | (|mutant_b_en) | (|a_read_done) | (|mutant_b_done);

  xta_clock_gate u_mutant_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (mutant_enable),
    .scan_en (1'b0),
    .gclk    (mutant_clk)
  );

  always_ff @(posedge mutant_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_b_en <= '0;
    end else begin
      mutant_b_en <= mutant_next_b_en;
    end
  end

  // An extra read's word reaches the read-data register at the next edge,
  // and the next read of the original replaces it.
  always_ff @(posedge mutant_clk) begin
    mutant_b_done <= mutant_b_en;
    extra         <= mutant_b_en & ~gold_b_en;
    for (int b = 0; b < 4; b++) begin
      if (mutant_b_done[b]) begin
        replaced[b] <= extra[b];
      end
    end
  end

  // READERS
  // The mutant may add reads but must keep every read of the original.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (average_take[b] && replaced[b]) begin
        missed <= 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (transform_enable && transform_take && replaced[operand_bank[slot]]) begin
        missed <= 1'b1;
      end
    end
    if (readout_enable && readout_take && replaced[readout_bank]) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
    assert ((gold_requests & ~copy_b_en) == 4'd0);
  end

endmodule

// Every term of the memory gate's enable but port B's
bind xta_channel xta_readout_extra_check u_readout_extra_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .readout_clk      (readout_clk),
  .readout_owns     (~owner_average & ~owner_transform),
  .other_terms      ((|next_a_en) | next_tw_en | (|bank_a_en) | table_en | table_read_due),
  .a_read_done      ({u_bank3.a_read_done, u_bank2.a_read_done, u_bank1.a_read_done, u_bank0.a_read_done}),
  .bin_req          (bin_req_q),
  .bin_index        (bin_index_q),
  .a_rdata          (bank_a_rdata),
  .b_rdata          (bank_b_rdata),
  .tw_rdata         (table_rdata),
  .next_b_en        (next_b_en),
  .gold_requests    (rdo_b_en),
  .gold_b_en        (bank_b_en),
  .average_take     ({4{u_average.write_valid}} & ~u_average.write_from_a & ~u_average.write_first),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3]),
  .operand_bank     (u_transform.operand_bank),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3]),
  .readout_bank     (u_readout.wait_bank_a[3])
);
