// Port A operands of the transform's load pass taken only in the cycle after a read of them.
module xta_take_transform_check (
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

bind xta_channel xta_take_transform_check u_take_transform_check (
  .clk       (core_clk),
  .read_done ({u_bank3.a_read_done, u_bank2.a_read_done, u_bank1.a_read_done, u_bank0.a_read_done}),
  .taken     ((transform_enable && u_transform.token_valid[3] && u_transform.load_pass)
              ? ((4'd1 << (u_transform.operand_bank[0] ^ 2'd2)) | (4'd1 << (u_transform.operand_bank[1] ^ 2'd2))
               | (4'd1 << (u_transform.operand_bank[2] ^ 2'd2)) | (4'd1 << (u_transform.operand_bank[3] ^ 2'd2)))
              : 4'd0)
);
