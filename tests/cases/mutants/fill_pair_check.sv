// Result buffer writes of the fill and of its mutated copy, with bins in the order that the readout sends them.
module xta_fill_check (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        in_valid,
  input logic [15:0] in_code,
  input logic [10:0] in_bin,
  input logic [1:0]  in_channel,
  input logic [3:0]  channel_buf,
  input logic        role
);

  logic        gold_wr_valid;
  logic        gold_wr_buf;
  logic [8:0]  gold_wr_addr;
  logic [31:0] gold_wr_data;
  logic        gold_done;
  logic        gold_buf;
  logic [1:0]  gold_channel;
  logic [15:0] gold_bin1024;
  logic        gold_role;
  logic        gold_busy;
  logic        mutant_wr_valid;
  logic        mutant_wr_buf;
  logic [8:0]  mutant_wr_addr;
  logic [31:0] mutant_wr_data;
  logic        mutant_done;
  logic        mutant_buf;
  logic [1:0]  mutant_channel;
  logic [15:0] mutant_bin1024;
  logic        mutant_role;
  logic        mutant_busy;

  xta_fill u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_code       (in_code),
    .in_bin        (in_bin),
    .in_channel    (in_channel),
    .channel_buf   (channel_buf),
    .role          (role),
    .fill_wr_valid (gold_wr_valid),
    .fill_wr_buf   (gold_wr_buf),
    .fill_wr_addr  (gold_wr_addr),
    .fill_wr_data  (gold_wr_data),
    .fill_done     (gold_done),
    .fill_buf      (gold_buf),
    .fill_channel  (gold_channel),
    .fill_bin1024  (gold_bin1024),
    .fill_role     (gold_role),
    .busy          (gold_busy)
  );

  xta_mutant_fill u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_valid      (in_valid),
    .in_code       (in_code),
    .in_bin        (in_bin),
    .in_channel    (in_channel),
    .channel_buf   (channel_buf),
    .role          (role),
    .fill_wr_valid (mutant_wr_valid),
    .fill_wr_buf   (mutant_wr_buf),
    .fill_wr_addr  (mutant_wr_addr),
    .fill_wr_data  (mutant_wr_data),
    .fill_done     (mutant_done),
    .fill_buf      (mutant_buf),
    .fill_channel  (mutant_channel),
    .fill_bin1024  (mutant_bin1024),
    .fill_role     (mutant_role),
    .busy          (mutant_busy)
  );

  // BIN ORDER
  // The sequencer requests each channel's bins 0 to 1024 in consecutive
  // cycles, and every stage from the partition to the fill has a fixed
  // latency. ABORT clears the deconvolution's and the dB unit's valid flags
  // together, so a run can end after an even bin but never skip one.
  logic        valid_before;
  logic [10:0] bin_before;
  logic [1:0]  channel_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_before   <= 1'b0;
      bin_before     <= '0;
      channel_before <= '0;
    end else begin
      valid_before   <= in_valid;
      bin_before     <= in_bin;
      channel_before <= in_channel;
    end
  end

  always_comb begin
    if (!rst_n) begin
      assume (!in_valid);
    end
    if (in_valid && !in_bin[10] && in_bin[0]) begin
      assume (valid_before && bin_before == in_bin - 11'd1 && channel_before == in_channel);
    end
  end

  // RESULT BUFFER VIEW
  // The result unit takes the word and its address only with fill_wr_valid.
  always_comb begin
    assert (mutant_wr_valid == gold_wr_valid);
    assert (!gold_wr_valid || (mutant_wr_buf == gold_wr_buf && mutant_wr_addr == gold_wr_addr
                               && mutant_wr_data == gold_wr_data));
    assert (mutant_done == gold_done && mutant_buf == gold_buf && mutant_channel == gold_channel
            && mutant_bin1024 == gold_bin1024 && mutant_role == gold_role && mutant_busy == gold_busy);
  end

endmodule
