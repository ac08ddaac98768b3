// Capture front end: window lane alignment and offset removal.
module xta_capture (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [47:0]           adc_word,      // channel input register
  input  logic                  window_start,
  input  logic [1:0]            window_lane,
  input  logic                  window_phase,
  input  logic                  window_first,
  input  logic                  window_last,
  input  logic                  abort,
  input  logic [11:0]           offset,
  output logic                  sample_valid,
  output logic [7:0]            sample_cycle,
  output logic                  sample_phase,
  output logic                  sample_first,
  output logic                  sample_last,
  output logic [3:0][12:0]      sample_data    // window lane order
);

  logic [47:0] history;
  logic        active;
  logic [7:0]  count;
  logic [1:0]  lane;
  logic        phase;
  logic        first;
  logic        last;

  logic        take;
  logic [7:0]  take_cycle;
  logic [1:0]  take_lane;
  logic        take_phase;
  logic        take_first;
  logic        take_last;
  logic [95:0] pair_word;
  logic [3:0][11:0] raw;

  // WINDOW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
      lane   <= '0;
      phase  <= 1'b0;
      first  <= 1'b0;
      last   <= 1'b0;
    end else if (abort) begin
      active <= 1'b0;
      count  <= '0;
    end else if (window_start) begin
      active <= 1'b1;
      count  <= 8'd1;
      lane   <= window_lane;
      phase  <= window_phase;
      first  <= window_first;
      last   <= window_last;
    end else if (active) begin
      active <= (count != 8'd255);
      count  <= count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    history <= adc_word;
  end

  // Cycle 0 of a window is taken in the strobe cycle itself
  assign take       = (window_start | active) & ~abort;
  assign take_cycle = window_start ? 8'd0 : count;
  assign take_lane  = window_start ? window_lane : lane;
  assign take_phase = window_start ? window_phase : phase;
  assign take_first = window_start ? window_first : first;
  assign take_last  = window_start ? window_last : last;

  // LANE ALIGNMENT
  assign pair_word = {adc_word, history};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      raw[k] = pair_word[12 * (int'(take_lane) + k) +: 12];
    end
  end

  // OFFSET REMOVAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_cycle <= '0;
      sample_phase <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= take;
      if (take) begin
        sample_cycle <= take_cycle;
        sample_phase <= take_phase;
        sample_first <= take_first;
        sample_last  <= take_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int k = 0; k < 4; k++) begin
        sample_data[k] <= {1'b0, raw[k]} - {1'b0, offset};
      end
    end
  end

endmodule
