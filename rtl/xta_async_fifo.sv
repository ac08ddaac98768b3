// Dual-clock word FIFO with Gray pointers, emptied on both sides by a reset of either side.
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
  output logic             wr_active,  // both sides out of reset, seen from the write side
  output logic             wr_empty,   // every written word has been read

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_active   // both sides out of reset, seen from the read side
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic            wr_alive;
  logic [ADDR:0]   wr_bin;
  logic [ADDR:0]   wr_gray;
  logic [ADDR:0]   rd_gray_sync;
  logic [ADDR:0]   rd_gray_seen;
  logic [ADDR:0]   wr_bin_next;
  logic            wr_full;

  logic            rd_alive;
  logic [ADDR:0]   rd_bin;
  logic [ADDR:0]   rd_gray;
  logic [ADDR:0]   wr_gray_sync;
  logic [ADDR:0]   wr_gray_seen;
  logic [ADDR:0]   rd_bin_next;

  // SIDE STATUS
  // Each side announces that it is out of reset with a flop that its own
  // reset clears. A side works only while it sees the other one alive, so a
  // reset on either side empties both.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
    end
  end

  xta_sync #(.WIDTH(1)) u_rd_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive),
    .q     (wr_active)
  );

  xta_sync #(.WIDTH(1)) u_wr_alive_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive),
    .q     (rd_active)
  );

  // WRITE SIDE
  assign wr_bin_next = wr_bin + 1'b1;
  assign wr_full = (wr_gray == {~rd_gray_seen[ADDR:ADDR-1], rd_gray_seen[ADDR-2:0]});
  assign wr_ready = wr_active & ~wr_full;
  assign wr_empty = (wr_gray == rd_gray_seen);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!wr_active) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // The words are clocked only in a cycle that writes one, since a free
  // memory clock costs most of the block's idle power.
  logic memory_clk;

  xta_clock_gate u_memory_gate (
    .clk     (wr_clk),
    .rst_n   (wr_rst_n),
    .enable  (wr_valid & wr_ready),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (wr_valid && wr_ready) begin
      memory[wr_bin[ADDR-1:0]] <= wr_data;
    end
  end

  // The other side's pointer jumps to zero when that side is reset, which is
  // not a Gray step. One more stage behind the synchronizer makes the status
  // flag arrive no later than the jump, so the jump is never taken for words.
  xta_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_gray_seen <= '0;
    end else if (!wr_active) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // READ SIDE
  assign rd_bin_next = rd_bin + 1'b1;
  assign rd_valid = rd_active & (rd_gray != wr_gray_seen);
  assign rd_data = memory[rd_bin[ADDR-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!rd_active) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  xta_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen <= '0;
    end else if (!rd_active) begin
      wr_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
    end
  end

endmodule
