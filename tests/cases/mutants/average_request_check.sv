// Bank words as their readers take them, from the banks and from the bank requests of a mutated averaging engine.
module xta_average_request_check (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  memory_clk,
  input logic                  capture_clk,
  input logic                  average_owns,
  input logic                  tw_terms,
  input logic                  arm,
  input logic                  clear,
  input logic                  abort,
  input logic                  window_start,
  input logic                  window_phase,
  input logic                  sample_valid,
  input logic [7:0]            sample_cycle,
  input logic                  sample_phase,
  input logic                  sample_first,
  input logic                  sample_last,
  input logic [3:0][12:0]      sample_data,
  input logic [3:0]            avg_a_en,
  input logic [3:0]            avg_a_we,
  input logic [3:0][8:0]       avg_a_addr,
  input logic [3:0][31:0]      avg_a_wdata,
  input logic [31:0]           max_mag,
  input logic                  busy,
  input logic                  active,
  input logic [3:0]            next_a_en,
  input logic [3:0]            next_a_we,
  input logic [3:0][8:0]       next_a_addr,
  input logic [3:0]            next_b_en,
  input logic [3:0][8:0]       next_b_addr,
  input logic [3:0]            gold_a_en,
  input logic [3:0]            gold_a_we,
  input logic [3:0][8:0]       gold_a_addr,
  input logic [3:0][31:0]      gold_a_wdata,
  input logic [3:0]            gold_b_en,
  input logic [3:0][8:0]       gold_b_addr,
  input logic [3:0][31:0]      a_rdata,
  input logic [3:0][31:0]      b_rdata,
  input logic [3:0][31:0]      a_stored,
  input logic [3:0][31:0]      b_stored,
  input logic                  transform_enable,
  input logic                  transform_take,
  input logic                  load_pass,
  input logic [3:0][1:0]       operand_bank,
  input logic                  readout_enable,
  input logic                  readout_take,
  input logic                  readout_same,
  input logic [1:0]            readout_bank_a,
  input logic [1:0]            readout_bank_b
);

  logic [3:0]       copy_a_en;
  logic [3:0]       copy_a_we;
  logic [3:0][8:0]  copy_a_addr;
  logic [3:0][31:0] copy_a_wdata;
  logic [3:0]       copy_b_en;
  logic [3:0]       copy_b_we;
  logic [3:0][8:0]  copy_b_addr;
  logic [3:0][31:0] copy_b_wdata;
  logic [31:0]      copy_max_mag;
  logic             copy_busy;
  logic             copy_active;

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

  // MUTATED AVERAGING ENGINE
  // It reads the mutant's banks, so its sums show any word it takes.
  xta_mutant_average u_copy (
    .clk          (capture_clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .clear        (clear),
    .abort        (abort),
    .window_start (window_start),
    .window_phase (window_phase),
    .sample_valid (sample_valid),
    .sample_cycle (sample_cycle),
    .sample_phase (sample_phase),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data),
    .a_en         (copy_a_en),
    .a_we         (copy_a_we),
    .a_addr       (copy_a_addr),
    .a_wdata      (copy_a_wdata),
    .a_rdata      (mutant_a_rdata),
    .b_en         (copy_b_en),
    .b_we         (copy_b_we),
    .b_addr       (copy_b_addr),
    .b_wdata      (copy_b_wdata),
    .b_rdata      (mutant_b_rdata),
    .max_mag      (copy_max_mag),
    .busy         (copy_busy),
    .active       (copy_active)
  );

  // MUTANT'S CROSSBAR AND PIN REGISTERS
  // Writes are checked to be the original's, so the write pins stay its own.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mutant_next_a_en[b]   = average_owns ? copy_a_en[b] : next_a_en[b];
      mutant_next_a_addr[b] = average_owns ? copy_a_addr[b] : next_a_addr[b];
      mutant_next_b_en[b]   = average_owns ? copy_b_en[b] : next_b_en[b];
      mutant_next_b_addr[b] = average_owns ? copy_b_addr[b] : next_b_addr[b];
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
  // The copy's writes, largest magnitude and busy flags must be the
  // original's, and the transform and the readout must take the same words
  // from both.
  always_ff @(posedge clk) begin
    if (copy_a_we != avg_a_we || copy_max_mag != max_mag || copy_busy != busy || copy_active != active) begin
      missed <= 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (avg_a_we[b] && (!copy_a_en[b] || copy_a_addr[b] != avg_a_addr[b] || copy_a_wdata[b] != avg_a_wdata[b])) begin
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
    if (readout_enable && readout_take
        && (mutant_b_rdata[readout_bank_a] != b_rdata[readout_bank_a]
            || (!readout_same && mutant_a_rdata[readout_bank_b] != a_rdata[readout_bank_b]))) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
  end

endmodule

// Every term of the memory gate's enable beside the bank ports is the table's
bind xta_channel xta_average_request_check u_average_request_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .memory_clk       (memory_clk),
  .capture_clk      (capture_clk),
  .average_owns     (owner_average),
  .tw_terms         (next_tw_en | table_en | table_read_due),
  .arm              (arm_q),
  .clear            (arm_rise),
  .abort            (abort_q),
  .window_start     (window_start),
  .window_phase     (phase_q),
  .sample_valid     (sample_valid),
  .sample_cycle     (sample_cycle),
  .sample_phase     (sample_phase),
  .sample_first     (sample_first),
  .sample_last      (sample_last),
  .sample_data      (sample_data),
  .avg_a_en         (avg_a_en),
  .avg_a_we         (avg_a_we),
  .avg_a_addr       (avg_a_addr),
  .avg_a_wdata      (avg_a_wdata),
  .max_mag          (max_mag),
  .busy             (average_busy),
  .active           (average_active),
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
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3]),
  .load_pass        (u_transform.load_pass),
  .operand_bank     (u_transform.operand_bank),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3]),
  .readout_same     (u_readout.wait_same[3]),
  .readout_bank_a   (u_readout.wait_bank_a[3]),
  .readout_bank_b   (u_readout.wait_bank_b[3])
);
