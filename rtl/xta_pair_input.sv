// Converter input register and remote trigger flags of one pair.
module xta_pair_input (
  input  logic        clk,            // the pair's gated clock
  input  logic        rst_n,
  input  logic [47:0] adc_data,
  input  logic [11:0] threshold,
  output logic [47:0] word,
  output logic [3:0]  crossing,
  output logic [3:0]  half
);

  // INPUT REGISTERS
  // The pins meet these registers through buffers alone. The threshold and
  // lane 3 of the previous word load with each word, so the flags below are
  // those of the word's own samples and threshold in every cycle.
  logic [11:0] threshold_q;
  logic [11:0] previous;
  logic        above_last;      // lane 3 of the previous word, under its own threshold
  logic        loaded;          // a word has loaded since the reset
  logic [3:0]  above;

  always_ff @(posedge clk) begin
    word        <= adc_data;
    threshold_q <= threshold;
    previous    <= word[47:36];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= 1'b0;
      loaded     <= 1'b0;
    end else begin
      above_last <= loaded & above[3];
      loaded     <= 1'b1;
    end
  end

  // COMPARISONS
  // A crossing in the first half of the interval, 2 (T - s[n-1]) < s[n] - s[n-1],
  // is 2 T < s[n] + s[n-1]. Every flag reads 0 until the first word loads.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [11:0] sample;
      logic [11:0] earlier;
      sample   = word[12*k +: 12];
      earlier  = (k == 0) ? previous : word[12*k-12 +: 12];
      above[k] = sample > threshold_q;
      half[k]  = loaded && (({1'b0, sample} + {1'b0, earlier}) > {threshold_q, 1'b0});
    end
    crossing = {4{loaded}} & above & ~{above[2:0], above_last};
  end

endmodule
