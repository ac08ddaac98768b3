// Release 1.4's input register and trigger flags of one pair, as reference.
module pair_flags_release14 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] adc_data,
  input  logic [11:0] threshold,
  output logic [47:0] word,
  output logic [3:0]  crossing,
  output logic [3:0]  half
);

  logic [3:0] above;
  logic [3:0] crossing_next;
  logic [3:0] half_next;
  logic       above_last;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [11:0] sample;
      logic [11:0] earlier;
      sample       = adc_data[12*k +: 12];
      earlier      = (k == 0) ? word[47:36] : adc_data[12*k-12 +: 12];
      above[k]     = sample > threshold;
      half_next[k] = ({1'b0, sample} + {1'b0, earlier}) > {threshold, 1'b0};
    end
    crossing_next = above & ~{above[2:0], above_last};
  end

  always_ff @(posedge clk) begin
    word <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing   <= '0;
      half       <= '0;
      above_last <= 1'b0;
    end else begin
      crossing   <= crossing_next;
      half       <= half_next;
      above_last <= above[3];
    end
  end

endmodule
