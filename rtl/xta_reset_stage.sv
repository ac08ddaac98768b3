// Local release stage of a synchronized reset.
module xta_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Scan shift takes the reset straight from the port
  assign rst_n_out = scan_mode ? rst_n_in : stage;

endmodule
