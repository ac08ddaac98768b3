// Port B words of every bank taken only after a read that followed the last reset.
module xta_bank_b_fresh_check (
  input logic            clk,
  input logic            rst_n,
  input logic            memory_clk,
  input logic [3:0]      next_b_en,
  input logic [3:0]      b_en,
  input logic [3:0]      average_take,
  input logic            transform_enable,
  input logic            transform_take,
  input logic [3:0][1:0] operand_bank,
  input logic            readout_enable,
  input logic            readout_take,
  input logic [1:0]      readout_bank
);

  logic [3:0] asked;    // the pins hold a read asked for after the reset
  logic [3:0] issued;   // such a read was made at the last memory edge
  logic [3:0] fresh;    // the read-data register holds a word of such a read
  logic       missed;

  // A read asked for at one edge is made at the next and reaches the
  // read-data register at the one after. A read that the pins kept through
  // the reset does not count.
  always_ff @(posedge memory_clk or negedge rst_n) begin
    if (!rst_n) begin
      asked  <= '0;
      issued <= '0;
      fresh  <= '0;
    end else begin
      asked  <= next_b_en;
      issued <= b_en & asked;
      fresh  <= fresh | issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (average_take[b] && !fresh[b]) begin
        missed <= 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (transform_enable && transform_take && !fresh[operand_bank[slot]]) begin
        missed <= 1'b1;
      end
    end
    if (readout_enable && readout_take && !fresh[readout_bank]) begin
      missed <= 1'b1;
    end
  end

  always_comb begin
    assert (!missed);
    assert (rst_n || next_b_en == 4'd0);
  end

endmodule

bind xta_channel xta_bank_b_fresh_check u_bank_b_fresh_check (
  .clk              (core_clk),
  .rst_n            (core_rst_n),
  .memory_clk       (memory_clk),
  .next_b_en        (next_b_en),
  .b_en             (bank_b_en),
  .average_take     ({4{u_average.write_valid}} & ~u_average.write_from_a & ~u_average.write_first),
  .transform_enable (transform_enable),
  .transform_take   (u_transform.token_valid[3]),
  .operand_bank     (u_transform.operand_bank),
  .readout_enable   (readout_enable),
  .readout_take     (u_readout.wait_valid[3]),
  .readout_bank     (u_readout.wait_bank_a[3])
);
