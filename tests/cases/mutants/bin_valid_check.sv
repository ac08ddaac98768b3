// Every bin of the partition returned exactly ten cycles after its request, the guarantee that the top's window check takes.
module xta_bin_valid_check (
  input logic clk,
  input logic rst_n,
  input logic bin_req,
  input logic bin_valid
);

  logic [9:0] requested;     // bin_req of the last ten cycles, oldest in bit 9

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= '0;
    end else begin
      requested <= {requested[8:0], bin_req};
    end
  end

  always_comb begin
    assert (!bin_valid || requested[9]);
  end

endmodule

bind xta_channel xta_bin_valid_check u_bin_valid_check (
  .clk       (core_clk),
  .rst_n     (core_rst_n),
  .bin_req   (bin_req),
  .bin_valid (bin_valid)
);
