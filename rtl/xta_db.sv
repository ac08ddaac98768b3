// Power of a deconvolved bin as a signed code in steps of 1/64 dB.
module xta_db #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 in_valid,
  input  logic [19:0]          in_re,
  input  logic [19:0]          in_im,
  input  logic [6:0]           in_exponent,  // Eb, two's complement
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_code,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  localparam int STAGES = 7;

  logic [STAGES-1:0]   valid;
  logic [TAG_WIDTH-1:0] tag [STAGES];

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag[0] <= in_tag;
    for (int i = 1; i < STAGES; i++) begin
      tag[i] <= tag[i-1];
    end
  end

  assign busy      = |valid;
  assign out_valid = valid[STAGES-1];
  assign out_tag   = tag[STAGES-1];

  // STAGE 1: PARTIAL SQUARES
  // Each component is split into a signed upper and an unsigned lower
  // half of ten bits, so no multiplier is wider than 11 x 10.
  logic signed [19:0] re_high_square;
  logic signed [20:0] re_cross;
  logic        [19:0] re_low_square;
  logic signed [19:0] im_high_square;
  logic signed [20:0] im_cross;
  logic        [19:0] im_low_square;
  logic        [6:0]  exponent_1;

  always_ff @(posedge clk) begin
    re_high_square <= 20'($signed(in_re[19:10])) * 20'($signed(in_re[19:10]));
    re_cross       <= 21'($signed(in_re[19:10])) * 21'($signed({1'b0, in_re[9:0]}));
    re_low_square  <= in_re[9:0] * in_re[9:0];
    im_high_square <= 20'($signed(in_im[19:10])) * 20'($signed(in_im[19:10]));
    im_cross       <= 21'($signed(in_im[19:10])) * 21'($signed({1'b0, in_im[9:0]}));
    im_low_square  <= in_im[9:0] * in_im[9:0];
    exponent_1     <= in_exponent;
  end

  // STAGE 2: SUM OF SQUARES
  logic signed [40:0] power_sum;
  logic        [39:0] power;
  logic        [6:0]  exponent_2;

  assign power_sum = (41'(re_high_square) <<< 20)
                   + (41'(re_cross) <<< 11)
                   + 41'(re_low_square)
                   + (41'(im_high_square) <<< 20)
                   + (41'(im_cross) <<< 11)
                   + 41'(im_low_square);

  always_ff @(posedge clk) begin
    power      <= power_sum[39:0];
    exponent_2 <= exponent_1;
  end

  // STAGE 3: LEADING ONE
  logic [5:0]  lead;
  logic [5:0]  lead_3;
  logic        zero_3;
  logic [39:0] power_3;
  logic [6:0]  exponent_3;

  always_comb begin
    lead = '0;
    for (int i = 0; i < 40; i++) begin
      if (power[i]) begin
        lead = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_3     <= lead;
    zero_3     <= (power == '0);
    power_3    <= power;
    exponent_3 <= exponent_2;
  end

  // STAGE 4: MANTISSA
  logic [39:0] normalized;
  logic [7:0]  mantissa_4;
  logic [5:0]  lead_4;
  logic        zero_4;
  logic [6:0]  exponent_4;

  assign normalized = power_3 << (6'd39 - lead_3);

  always_ff @(posedge clk) begin
    mantissa_4 <= normalized[38:31];
    lead_4     <= lead_3;
    zero_4     <= zero_3;
    exponent_4 <= exponent_3;
  end

  // STAGE 5: LOG2 IN 1/1024 STEPS PLUS EXPONENT
  // The segment value stays below 1024, so the leading-one position and
  // the bin exponent only touch bits 10 and up.
  logic [9:0]         base;
  logic [7:0]         slope;
  logic [12:0]        slope_product;
  logic [9:0]         fraction;
  logic signed [7:0]  level_high;
  logic signed [18:0] level_5;
  logic               zero_5;

  always_comb begin
    case (mantissa_4[7:5])
      3'd0:    base = 10'd0;
      3'd1:    base = 10'd174;
      3'd2:    base = 10'd330;
      3'd3:    base = 10'd470;
      3'd4:    base = 10'd599;
      3'd5:    base = 10'd717;
      3'd6:    base = 10'd827;
      default: base = 10'd929;
    endcase
    case (mantissa_4[7:5])
      3'd0:    slope = 8'd174;
      3'd1:    slope = 8'd156;
      3'd2:    slope = 8'd140;
      3'd3:    slope = 8'd129;
      3'd4:    slope = 8'd118;
      3'd5:    slope = 8'd110;
      3'd6:    slope = 8'd102;
      default: slope = 8'd95;
    endcase
  end

  assign slope_product = slope * mantissa_4[4:0];
  assign fraction      = base + 10'(slope_product[12:5]);
  assign level_high    = $signed({3'b000, lead_4[5:1]}) + $signed({exponent_4[6], exponent_4});

  always_ff @(posedge clk) begin
    level_5 <= {level_high, lead_4[0], fraction};
    zero_5  <= zero_4;
  end

  // STAGE 6: SCALE TO 1/64 DB
  logic signed [35:0] scaled_6;
  logic               zero_6;

  always_ff @(posedge clk) begin
    scaled_6 <= 36'(level_5) * 36'sd12330 + 36'sd32768;
    zero_6   <= zero_5;
  end

  // STAGE 7: CLAMP
  logic signed [19:0] code_wide;

  assign code_wide = scaled_6[35:16];

  always_ff @(posedge clk) begin
    if (zero_6) begin
      out_code <= 16'h8000;
    end else if (code_wide > 20'sd32767) begin
      out_code <= 16'h7fff;
    end else if (code_wide < -20'sd32767) begin
      out_code <= 16'h8001;
    end else begin
      out_code <= code_wide[15:0];
    end
  end

endmodule
