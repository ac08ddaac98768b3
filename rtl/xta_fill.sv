// Packs dB codes two to a word into the result buffer of their channel.
module xta_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [15:0] in_code,
  input  logic [10:0] in_bin,
  input  logic [1:0]  in_channel,
  input  logic [3:0]  channel_buf,    // result buffer given to each channel
  input  logic        role,
  output logic        fill_wr_valid,
  output logic        fill_wr_buf,
  output logic [8:0]  fill_wr_addr,
  output logic [31:0] fill_wr_data,
  output logic        fill_done,
  output logic        fill_buf,
  output logic [1:0]  fill_channel,
  output logic [15:0] fill_bin1024,
  output logic        fill_role,
  output logic        busy
);

  logic [15:0] even_code;   // bin 2w waits for bin 2w+1
  logic        target;

  assign target = channel_buf[in_channel];

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wr_valid <= 1'b0;
      fill_done     <= 1'b0;
    end else if (flush) begin
      fill_wr_valid <= 1'b0;
      fill_done     <= 1'b0;
    end else begin
      fill_wr_valid <= in_valid & ~in_bin[10] & in_bin[0];
      fill_done     <= in_valid & in_bin[10];
    end
  end

  // WORD AND BIN 1024
  always_ff @(posedge clk) begin
    if (in_valid & ~in_bin[10] & ~in_bin[0]) begin
      even_code <= in_code;
    end
    if (in_valid & ~in_bin[10] & in_bin[0]) begin
      fill_wr_data <= {in_code, even_code};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wr_buf  <= 1'b0;
      fill_wr_addr <= '0;
    end else if (in_valid & ~in_bin[10] & in_bin[0]) begin
      fill_wr_buf  <= target;
      fill_wr_addr <= in_bin[9:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buf     <= 1'b0;
      fill_channel <= '0;
      fill_bin1024 <= '0;
      fill_role    <= 1'b0;
    end else if (in_valid & in_bin[10]) begin
      fill_buf     <= target;
      fill_channel <= in_channel;
      fill_bin1024 <= in_code;
      fill_role    <= role;
    end
  end

  assign busy = fill_wr_valid | fill_done;

endmodule
