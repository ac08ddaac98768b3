// Clock gate built on the kit's scan-enabled gating cell.
module xta_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while its domain is in reset, so every register beneath it sees clock
  // edges and clears even where the reset settled low without an edge.
  logic force_open;
  assign force_open = scan_en | !rst_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK (gclk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (force_open)
  );

endmodule
