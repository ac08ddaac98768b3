// Bank words as their readers take them, from the banks and from the bank requests of a mutated readout.
module xta_readout_request_check (
  input logic             clk,
  input logic             rst_n,
  input logic             memory_clk,
  input logic             readout_clk,
  input logic             readout_owns,
  input logic             tw_terms,
  input logic             bin_req,
  input logic [10:0]      bin_index,
  input logic [31:0]      tw_rdata,
  input logic [3:0]       next_a_en,
  input logic [3:0]       next_a_we,
  input logic [3:0][8:0]  next_a_addr,
  input logic [3:0]       next_b_en,
  input logic [3:0][8:0]  next_b_addr,
  input logic [3:0]       gold_a_en,
  input logic [3:0]       gold_a_we,
  input logic [3:0][8:0]  gold_a_addr,
  input logic [3:0][31:0] gold_a_wdata,
  input logic [3:0]       gold_b_en,
  input logic [3:0][8:0]  gold_b_addr,
  input logic [3:0][31:0] a_rdata,
  input logic [3:0][31:0] b_rdata,
  input logic [3:0][31:0] a_stored,
  input logic [3:0][31:0] b_stored,
  input logic             gold_tw_en,
  input logic [7:0]       gold_tw_addr,
  input logic             gold_valid,
  input logic [17:0]      gold_re,
  input logic [17:0]      gold_im,
  input logic [3:0]       average_take_a,
  input logic [3:0]       average_take_b,
  input logic             transform_enable,
  input logic             transform_take,
  input logic             load_pass,
  input logic [3:0][1:0]  operand_bank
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

  logic [3:0]       mutant_next_a_en;
  logic [3:0][8:0]  mutant_next_a_addr;
  logic [3:0]       mutant_next_b_en;
  logic [3:0][8:0]  mutant_next_b_addr;
  logic [3:0]       mutant_a_en;
  logic [3:0]       mutant_a_we;
  logic [3:0][8:0]  mutant_a_addr;
  logic [3:0]       mutant_b_en;
  logic [3:0][8:0]  mutant_b_addr;
  logic [3:0][31:0] mutant_a_dout;
  logic [3:0][31:0] mutant_b_dout;
  logic [3:0]       mutant_a_done;
  logic [3:0]       mutant_b_done;
  logic [3:0][31:0] mutant_a_rdata;
  logic [3:0][31:0] mutant_b_rdata;
  logic             mutant_enable;
  logic             mutant_clk;
  logic             missed;

  // MUTATED READOUT
  // It reads the mutant's banks, so its own outputs show any word it takes.
  xta_mutant_readout u_copy (
    .clk       (readout_clk),
    .rst_n     (rst_n),
    .bin_req   (bin_req),
    .bin_index (bin_index),
    .a_en      (copy_a_en),
    .a_we      (copy_a_we),
    .a_addr    (copy_a_addr),
    .a_wdata   (copy_a_wdata),
    .a_rdata   (mutant_a_rdata),
    .b_en      (copy_b_en),
    .b_we      (copy_b_we),
    .b_addr    (copy_b_addr),
    .b_wdata   (copy_b_wdata),
    .b_rdata   (mutant_b_rdata),
    .tw_en     (copy_tw_en),
    .tw_addr   (copy_tw_addr),
    .tw_rdata  (tw_rdata),
    .bin_valid (copy_valid),
    .bin_re    (copy_re),
    .bin_im    (copy_im)
  );

  // MUTANT'S CROSSBAR AND PIN REGISTERS
  // The readout only reads, so the write pins stay the original's.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mutant_next_a_en[b]   = readout_owns ? copy_a_en[b] : next_a_en[b];
      mutant_next_a_addr[b] = readout_owns ? copy_a_addr[b] : next_a_addr[b];
      mutant_next_b_en[b]   = readout_owns ? copy_b_en[b] : next_b_en[b];
      mutant_next_b_addr[b] = readout_owns ? copy_b_addr[b] : next_b_addr[b];
    end
  end

  assign mutant_enable = (|mutant_next_a_en) | (|mutant_next_b_en) | (|mutant_a_en) | (|mutant_b_en)
                       | (|mutant_a_done) | (|mutant_b_done) | tw_terms;

  xta_clock_gate u_mutant_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (mutant_enable),
    .scan_en (1'b0),
    .gclk    (mutant_clk)
  );

  always_ff @(posedge mutant_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_a_en <= '0;
      mutant_a_we <= '0;
      mutant_b_en <= '0;
    end else begin
      mutant_a_en <= mutant_next_a_en;
      mutant_a_we <= next_a_we & mutant_next_a_en;
      mutant_b_en <= mutant_next_b_en;
    end
  end

  always_ff @(posedge mutant_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (mutant_next_a_en[b]) begin
        mutant_a_addr[b] <= mutant_next_a_addr[b];
      end
      if (mutant_next_b_en[b]) begin
        mutant_b_addr[b] <= mutant_next_b_addr[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    xta_shadow_port u_port_a (
      .clk          (mutant_clk),
      .men          (mutant_a_en[b]),
      .wen          (mutant_a_we[b]),
      .addr         (mutant_a_addr[b]),
      .din          (gold_a_wdata[b]),
      .gold_clk     (memory_clk),
      .gold_men     (gold_a_en[b]),
      .gold_wen     (gold_a_we[b]),
      .gold_addr    (gold_a_addr[b]),
      .gold_din     (gold_a_wdata[b]),
      .gold_stored  (a_stored[b]),
      .other_men    (gold_b_en[b]),
      .other_wen    (1'b0),
      .other_addr   (gold_b_addr[b]),
      .other_stored (b_stored[b]),
      .dout         (mutant_a_dout[b]),
      .read_done    (mutant_a_done[b]),
      .rdata        (mutant_a_rdata[b])
    );

    xta_shadow_port u_port_b (
      .clk          (mutant_clk),
      .men          (mutant_b_en[b]),
      .wen          (1'b0),
      .addr         (mutant_b_addr[b]),
      .din          (32'd0),
      .gold_clk     (memory_clk),
      .gold_men     (gold_b_en[b]),
      .gold_wen     (1'b0),
      .gold_addr    (gold_b_addr[b]),
      .gold_din     (32'd0),
      .gold_stored  (b_stored[b]),
      .other_men    (gold_a_en[b]),
      .other_wen    (gold_a_we[b]),
      .other_addr   (gold_a_addr[b]),
      .other_stored (a_stored[b]),
      .dout         (mutant_b_dout[b]),
      .read_done    (mutant_b_done[b]),
      .rdata        (mutant_b_rdata[b])
    );
  end

  // READERS
  // The copy's bins and table requests must be the original's, and the
  // averaging and the transform must take the same words from both.
  always_ff @(posedge clk) begin
    if (copy_valid != gold_valid || copy_tw_en != gold_tw_en || (gold_tw_en && copy_tw_addr != gold_tw_addr)) begin
      missed <= 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (average_take_a[b] && mutant_a_rdata[b] != a_rdata[b]) begin
        missed <= 1'b1;
      end
      if (average_take_b[b] && mutant_b_rdata[b] != b_rdata[b]) begin
        missed <= 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (transform_enable && transform_take
          && (mutant_b_rdata[operand_bank[slot]] != b_rdata[operand_bank[slot]]
              || (load_pass && mutant_a_rdata[operand_bank[slot] ^ 2'd2] != a_rdata[operand_bank[slot] ^ 2'd2]))) begin
        missed <= 1'b1;
      end
    end
  end

  always_comb begin
    assert (!missed);
    assert (!gold_valid || (copy_re == gold_re && copy_im == gold_im));
  end

endmodule

// Every term of the memory gate's enable beside the bank ports is the table's
bind xta_channel xta_readout_request_check u_readout_request_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .memory_clk       (memory_clk),
  .readout_clk      (readout_clk),
  .readout_owns     (~owner_average & ~owner_transform),
  .tw_terms         (next_tw_en | table_en | table_read_due),
  .bin_req          (bin_req_q),
  .bin_index        (bin_index_q),
  .tw_rdata         (table_rdata),
  .next_a_en        (next_a_en),
  .next_a_we        (next_a_we),
  .next_a_addr      (next_a_addr),
  .next_b_en        (next_b_en),
  .next_b_addr      (next_b_addr),
  .gold_a_en        (bank_a_en),
  .gold_a_we        (bank_a_we),
  .gold_a_addr      (bank_a_addr),
  .gold_a_wdata     (bank_a_wdata),
  .gold_b_en        (bank_b_en),
  .gold_b_addr      (bank_b_addr),
  .a_rdata          (bank_a_rdata),
  .b_rdata          (bank_b_rdata),
  .a_stored         ({u_bank3.u_macro.u_port_a.stored, u_bank2.u_macro.u_port_a.stored,
                      u_bank1.u_macro.u_port_a.stored, u_bank0.u_macro.u_port_a.stored}),
  .b_stored         ({u_bank3.u_macro.u_port_b.stored, u_bank2.u_macro.u_port_b.stored,
                      u_bank1.u_macro.u_port_b.stored, u_bank0.u_macro.u_port_b.stored}),
  .gold_tw_en       (rdo_tw_en),
  .gold_tw_addr     (rdo_tw_addr),
  .gold_valid       (readout_valid),
  .gold_re          (readout_re),
  .gold_im          (readout_im),
  .average_take_a   ({4{u_average.write_valid}} & u_average.write_from_a & ~u_average.write_first),
  .average_take_b   ({4{u_average.write_valid}} & ~u_average.write_from_a & ~u_average.write_first),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3]),
  .load_pass        (u_transform.load_pass),
  .operand_bank     (u_transform.operand_bank)
);
