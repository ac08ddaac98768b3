// Release 1.5's pair front end against release 1.4's, on every clock edge of the pair.
module pair_input_equal (
  input logic        clk,
  input logic        rst_n,
  input logic [47:0] adc_data,
  input logic [11:0] threshold
);

  logic [47:0] word_new;
  logic [47:0] word_old;
  logic [3:0]  crossing_new;
  logic [3:0]  crossing_old;
  logic [3:0]  half_new;
  logic [3:0]  half_old;

  xta_pair_input u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .threshold (threshold),
    .word      (word_new),
    .crossing  (crossing_new),
    .half      (half_new)
  );

  pair_flags_release14 u_old (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .threshold (threshold),
    .word      (word_old),
    .crossing  (crossing_old),
    .half      (half_old)
  );

  // Both start in a reset of two edges or more, as the core reset is, so
  // that the uncleared word and previous-lane registers have loaded.
  logic [1:0] edges;

  initial edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges < 2'd2) begin
      assume (!rst_n);
    end
    if (edges >= 2'd2) begin
      assert (word_new == word_old);
      assert (crossing_new == crossing_old);
      assert (half_new == half_old);
    end
  end

endmodule
