// Unit testbench of the butterfly against the arithmetic of the record transform.
`timescale 1ns / 1ps

module xta_butterfly_tb;

  parameter int SEED = 1;
  localparam int LATENCY = 3;
  localparam int COUNT = 200000;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic [1:0]         sh;
  logic               out_valid;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  always #3.90625 clk = ~clk;

  xta_butterfly dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .w_re      (w_re),
    .w_im      (w_im),
    .sh        (sh),
    .out_valid (out_valid),
    .x_re      (x_re),
    .x_im      (x_im),
    .y_re      (y_re),
    .y_im      (y_im)
  );

  // MODEL
  function automatic logic [63:0] model(input int ar, input int ai, input int br, input int bi,
                                         input int wr, input int wi, input int shift);
    longint dr;
    longint di;
    longint xr;
    longint xi;
    longint yr;
    longint yi;
    ar = ar >>> shift;
    ai = ai >>> shift;
    br = br >>> shift;
    bi = bi >>> shift;
    xr = ar + br;
    xi = ai + bi;
    dr = longint'(ar) - longint'(br);
    di = longint'(ai) - longint'(bi);
    yr = (dr * wr - di * wi + 16384) >>> 15;
    yi = (dr * wi + di * wr + 16384) >>> 15;
    return {xr[15:0], xi[15:0], yr[15:0], yi[15:0]};
  endfunction

  int errors = 0;
  int checked = 0;
  logic [63:0] expect_queue [$];
  logic [LATENCY:1] valid_history;

  always @(posedge clk) begin
    if (rst_n) begin
      valid_history <= {valid_history[LATENCY-1:1], in_valid};
      if (out_valid !== valid_history[LATENCY]) begin
        $error("out_valid %b, expected %b", out_valid, valid_history[LATENCY]);
        errors++;
      end
      if (out_valid) begin
        if (expect_queue.size() == 0) begin
          $error("output without input");
          errors++;
        end else if ({x_re, x_im, y_re, y_im} !== expect_queue[0]) begin
          if (errors < 10) $error("got %h, expected %h", {x_re, x_im, y_re, y_im}, expect_queue[0]);
          errors++;
          void'(expect_queue.pop_front());
        end else begin
          void'(expect_queue.pop_front());
          checked++;
        end
      end
    end else begin
      valid_history <= '0;
    end
  end

  task automatic apply(input int ar, input int ai, input int br, input int bi, input int wr, input int wi,
                       input int shift, input bit valid);
    @(negedge clk);
    a_re = 16'(ar);
    a_im = 16'(ai);
    b_re = 16'(br);
    b_im = 16'(bi);
    w_re = 16'(wr);
    w_im = 16'(wi);
    sh = 2'(shift);
    in_valid = valid;
    if (valid) expect_queue.push_back(model(int'(a_re), int'(a_im), int'(b_re), int'(b_im), int'(w_re), int'(w_im), shift));
  endtask

  function automatic int pick();
    case ($urandom_range(7))
      0: return 32767;
      1: return -32768;
      2: return 0;
      3: return int'($urandom_range(16)) - 8;
      default: return int'($urandom_range(65535)) - 32768;
    endcase
  endfunction

  initial begin
    int dummy;
    dummy = $urandom(SEED);
    rst_n = 1'b0;
    in_valid = 1'b0;
    a_re = 0;
    a_im = 0;
    b_re = 0;
    b_im = 0;
    w_re = 0;
    w_im = 0;
    sh = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // design review case R4: a = 16000(1+j), b = -a, W = (1-j)/sqrt(2)
    for (int shift = 0; shift < 3; shift++) begin
      apply(16000, 16000, -16000, -16000, 23170, -23170, shift, 1'b1);
    end
    apply(0, 0, 0, 0, 0, 0, 0, 1'b0);

    // extremes of every operand
    for (int i = 0; i < 4096; i++) begin
      apply(i[0] ? 32767 : -32768, i[1] ? 32767 : -32768, i[2] ? 32767 : -32768, i[3] ? 32767 : -32768,
            i[4] ? 32767 : -32768, i[5] ? 32767 : -32768, i[7:6] == 3 ? 2 : int'(i[7:6]), 1'b1);
    end

    // random with gaps
    for (int i = 0; i < COUNT; i++) begin
      apply(pick(), pick(), pick(), pick(), pick(), pick(), $urandom_range(2), $urandom_range(7) != 0);
    end
    repeat (LATENCY + 2) apply(0, 0, 0, 0, 0, 0, 0, 1'b0);

    if (expect_queue.size() != 0) begin
      $error("%0d outputs missing", expect_queue.size());
      errors++;
    end
    if (errors == 0 && checked > COUNT / 2) $display("PASS xta_butterfly checked %0d", checked);
    else $display("FAIL xta_butterfly errors %0d checked %0d", errors, checked);
    $finish;
  end

endmodule
