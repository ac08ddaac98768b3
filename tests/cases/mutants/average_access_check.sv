// Every port A access of the original made by a mutated averaging engine too, with the same pins.
module xta_average_access_check (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  capture_clk,
  input logic                  average_owns,
  input logic                  other_terms,
  input logic [3:0]            b_read_done,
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
  input logic [3:0][31:0]      a_rdata,
  input logic [3:0][31:0]      b_rdata,
  input logic [3:0]            avg_a_en,
  input logic [3:0]            avg_a_we,
  input logic [3:0][8:0]       avg_a_addr,
  input logic [3:0]            avg_b_en,
  input logic [3:0][8:0]       avg_b_addr,
  input logic [3:0]            next_a_en,
  input logic [3:0]            next_a_we,
  input logic [3:0][8:0]       next_a_addr,
  input logic [3:0]            gold_a_en,
  input logic [3:0]            gold_a_we,
  input logic [3:0][8:0]       gold_a_addr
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
  logic [3:0]       mutant_a_en;
  logic [3:0]       mutant_a_we;
  logic [3:0][8:0]  mutant_a_addr;
  logic [3:0]       mutant_a_done;
  logic             mutant_enable;
  logic             mutant_clk;
  logic             lost_access;

  // MUTATED AVERAGING ENGINE
  // Its requests do not depend on the words it reads, so the original's
  // words drive it, and its own state stays the original's.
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
    .a_rdata      (a_rdata),
    .b_en         (copy_b_en),
    .b_we         (copy_b_we),
    .b_addr       (copy_b_addr),
    .b_wdata      (copy_b_wdata),
    .b_rdata      (b_rdata),
    .max_mag      (copy_max_mag),
    .busy         (copy_busy),
    .active       (copy_active)
  );

  // MUTANT'S PORT A PINS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mutant_next_a_en[b]   = average_owns ? copy_a_en[b] : next_a_en[b];
      mutant_next_a_addr[b] = average_owns ? copy_a_addr[b] : next_a_addr[b];
    end
  end

  assign mutant_enable = other_terms | (|mutant_next_a_en) | (|mutant_a_en) | (|mutant_a_done) | (|b_read_done);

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
    end else begin
      mutant_a_en <= mutant_next_a_en;
      mutant_a_we <= next_a_we & mutant_next_a_en;
    end
  end

  always_ff @(posedge mutant_clk) begin
    for (int b = 0; b < 4; b++) begin
      mutant_a_done[b] <= mutant_a_en[b] & ~mutant_a_we[b];
      if (mutant_next_a_en[b]) begin
        mutant_a_addr[b] <= mutant_next_a_addr[b];
      end
    end
  end

  // ACCESSES
  // The mutant keeps every access of the original with its pins, and its
  // writes and port B requests are the original's. A word read in the same
  // access is the same word, so with the take checks, in which every reader
  // takes port A in the cycle after a read of the original, no reader takes
  // a word that only an extra read has loaded.
  always_comb begin
    lost_access = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (average_owns && ((avg_a_en[b] && !copy_a_en[b]) || copy_a_we[b] != avg_a_we[b]
                           || (avg_a_en[b] && copy_a_addr[b] != avg_a_addr[b])
                           || copy_b_en[b] != avg_b_en[b] || (avg_b_en[b] && copy_b_addr[b] != avg_b_addr[b]))) begin
        lost_access = 1'b1;
      end
      if (gold_a_en[b] && (!mutant_a_en[b] || mutant_a_we[b] != gold_a_we[b] || mutant_a_addr[b] != gold_a_addr[b])) begin
        lost_access = 1'b1;
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (!lost_access);
    end
  end

endmodule

// Every term of the memory gate's enable but port A's
bind xta_channel xta_average_access_check u_average_access_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .capture_clk      (capture_clk),
  .average_owns     (owner_average),
  .other_terms      ((|next_b_en) | next_tw_en | (|bank_b_en) | table_en | table_read_due),
  .b_read_done      ({u_bank3.b_read_done, u_bank2.b_read_done, u_bank1.b_read_done, u_bank0.b_read_done}),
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
  .a_rdata          (bank_a_rdata),
  .b_rdata          (bank_b_rdata),
  .avg_a_en         (avg_a_en),
  .avg_a_we         (avg_a_we),
  .avg_a_addr       (avg_a_addr),
  .avg_b_en         (avg_b_en),
  .avg_b_addr       (avg_b_addr),
  .next_a_en        (next_a_en),
  .next_a_we        (next_a_we),
  .next_a_addr      (next_a_addr),
  .gold_a_en        (bank_a_en),
  .gold_a_we        (bank_a_we),
  .gold_a_addr      (bank_a_addr)
);
