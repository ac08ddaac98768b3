// Port A words of the readout taken only in the cycle after a read of them.
module xta_take_readout_check (
  input logic       clk,
  input logic [3:0] read_done,
  input logic [3:0] taken
);

  logic [3:0] loaded;   // the read-data register loaded at this cycle's edge

  always_ff @(posedge clk) begin
    loaded <= read_done;
  end

  always_comb begin
    assert ((taken & ~loaded) == '0);
  end

endmodule

bind xta_channel xta_take_readout_check u_take_readout_check (
  .clk       (core_clk),
  .read_done ({u_bank3.a_read_done, u_bank2.a_read_done, u_bank1.a_read_done, u_bank0.a_read_done}),
  .taken     ((readout_enable && u_readout.wait_valid[3] && !u_readout.wait_same[3]) ? (4'd1 << u_readout.wait_bank_b[3]) : 4'd0)
);
