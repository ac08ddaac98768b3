// Radix-2 decimation-in-frequency butterfly with input shift and rounded twiddle product.
module xta_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic [1:0]         sh,
  output logic               out_valid,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // SHIFT, SUM AND DIFFERENCE
  logic signed [15:0] a_re_shifted;
  logic signed [15:0] a_im_shifted;
  logic signed [15:0] b_re_shifted;
  logic signed [15:0] b_im_shifted;

  assign a_re_shifted = a_re >>> sh;
  assign a_im_shifted = a_im >>> sh;
  assign b_re_shifted = b_re >>> sh;
  assign b_im_shifted = b_im >>> sh;

  logic               sum_valid;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] sum_w_re;
  logic signed [15:0] sum_w_im;

  always_ff @(posedge clk) begin
    sum_re   <= a_re_shifted + b_re_shifted;
    sum_im   <= a_im_shifted + b_im_shifted;
    diff_re  <= 17'(a_re_shifted) - 17'(b_re_shifted);
    diff_im  <= 17'(a_im_shifted) - 17'(b_im_shifted);
    sum_w_re <= w_re;
    sum_w_im <= w_im;
  end

  // PARTIAL PRODUCTS
  // Each twiddle is split into a signed high byte and an unsigned low byte,
  // so that every multiplier is 17x8 and fits one cycle.
  logic signed [7:0] w_re_high;
  logic signed [8:0] w_re_low;
  logic signed [7:0] w_im_high;
  logic signed [8:0] w_im_low;

  assign w_re_high = sum_w_re[15:8];
  assign w_re_low  = {1'b0, sum_w_re[7:0]};
  assign w_im_high = sum_w_im[15:8];
  assign w_im_low  = {1'b0, sum_w_im[7:0]};

  logic               product_valid;
  logic signed [15:0] product_x_re;
  logic signed [15:0] product_x_im;
  logic signed [24:0] re_wr_high;   // diff_re * w_re[15:8]
  logic signed [24:0] re_wr_low;    // diff_re * w_re[7:0]
  logic signed [24:0] im_wi_high;
  logic signed [24:0] im_wi_low;
  logic signed [24:0] re_wi_high;
  logic signed [24:0] re_wi_low;
  logic signed [24:0] im_wr_high;
  logic signed [24:0] im_wr_low;

  always_ff @(posedge clk) begin
    product_x_re <= sum_re;
    product_x_im <= sum_im;
    re_wr_high   <= diff_re * w_re_high;
    re_wr_low    <= diff_re * w_re_low;
    im_wi_high   <= diff_im * w_im_high;
    im_wi_low    <= diff_im * w_im_low;
    re_wi_high   <= diff_re * w_im_high;
    re_wi_low    <= diff_re * w_im_low;
    im_wr_high   <= diff_im * w_re_high;
    im_wr_low    <= diff_im * w_re_low;
  end

  // ROUNDED SUMS
  // Only bits 30:15 of the full sums are kept, so the sums are formed modulo 2^31.
  logic signed [30:0] re_wr_high_ext;
  logic signed [30:0] re_wr_low_ext;
  logic signed [30:0] im_wi_high_ext;
  logic signed [30:0] im_wi_low_ext;
  logic signed [30:0] re_wi_high_ext;
  logic signed [30:0] re_wi_low_ext;
  logic signed [30:0] im_wr_high_ext;
  logic signed [30:0] im_wr_low_ext;
  logic [15:0]        y_re_next;
  logic [15:0]        y_im_next;
  logic [14:0]        y_re_unused;   // rounded away
  logic [14:0]        y_im_unused;

  assign re_wr_high_ext = 31'(re_wr_high);
  assign re_wr_low_ext  = 31'(re_wr_low);
  assign im_wi_high_ext = 31'(im_wi_high);
  assign im_wi_low_ext  = 31'(im_wi_low);
  assign re_wi_high_ext = 31'(re_wi_high);
  assign re_wi_low_ext  = 31'(re_wi_low);
  assign im_wr_high_ext = 31'(im_wr_high);
  assign im_wr_low_ext  = 31'(im_wr_low);

  assign {y_re_next, y_re_unused} = (re_wr_high_ext <<< 8) - (im_wi_high_ext <<< 8) + re_wr_low_ext - im_wi_low_ext + 31'sd16384;
  assign {y_im_next, y_im_unused} = (re_wi_high_ext <<< 8) + (im_wr_high_ext <<< 8) + re_wi_low_ext + im_wr_low_ext + 31'sd16384;

  always_ff @(posedge clk) begin
    x_re <= product_x_re;
    x_im <= product_x_im;
    y_re <= y_re_next;
    y_im <= y_im_next;
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      sum_valid     <= in_valid;
      product_valid <= sum_valid;
      out_valid     <= product_valid;
    end
  end

endmodule
