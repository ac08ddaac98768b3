// Port A sums of the averaging engine taken only in the cycle after a read of them, while the engine owns the banks.
module xta_take_average_check (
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

// The read ahead of a window lands at the edge at which cycle 0 is written
bind xta_channel xta_take_average_check u_take_average_check (
  .clk       (core_clk),
  .read_done ({u_bank3.a_read_done, u_bank2.a_read_done, u_bank1.a_read_done, u_bank0.a_read_done}),
  .taken     ({4{owner_average & u_average.write_valid}} & u_average.write_from_a & ~u_average.write_first)
);
