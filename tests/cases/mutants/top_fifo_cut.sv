// Stream FIFO cut out of the top's proofs: what it returns is free in every cycle.
module xta_async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_active,
  output logic             wr_empty,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_active
);

  logic [37:0] word;

  xta_proof_fifo_box u_box (
    .write_side ({wr_valid, 33'(wr_data)}),
    .read_side  ({rd_ready, wr_rst_n, rd_rst_n}),
    .word       (word)
  );

  assign rd_data   = word[WIDTH-1:0];
  assign rd_valid  = word[33];
  assign wr_ready  = word[34];
  assign wr_active = word[35];
  assign wr_empty  = word[36];
  assign rd_active = word[37];

endmodule
