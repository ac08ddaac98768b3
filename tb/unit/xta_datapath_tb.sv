// Unit testbench of the deconvolution and dB pipeline against a bit-exact model.
`timescale 1ns / 1ps

module xta_datapath_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  // DEVICES UNDER TEST
  logic        flush;
  logic        ref_wr_valid;
  logic [9:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
  logic        in_valid;
  logic [17:0] in_re;
  logic [17:0] in_im;
  logic [1:0]  in_tag;
  logic        y_valid;
  logic [19:0] y_re;
  logic [19:0] y_im;
  logic [10:0] y_bin;
  logic [1:0]  y_tag;
  logic        deconv_busy;
  logic        code_valid;
  logic [15:0] code;
  logic [12:0] code_tag;
  logic        db_busy;
  logic [6:0]  channel_eb [4];

  xta_deconv #(.TAG_WIDTH(2)) u_deconv (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .ref_wr_valid (ref_wr_valid),
    .ref_wr_addr  (ref_wr_addr),
    .ref_wr_data  (ref_wr_data),
    .in_valid     (in_valid),
    .in_re        (in_re),
    .in_im        (in_im),
    .in_tag       (in_tag),
    .out_valid    (y_valid),
    .out_re       (y_re),
    .out_im       (y_im),
    .out_bin      (y_bin),
    .out_tag      (y_tag),
    .busy         (deconv_busy)
  );

  xta_db #(.TAG_WIDTH(13)) u_db (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .in_valid    (y_valid),
    .in_re       (y_re),
    .in_im       (y_im),
    .in_exponent (channel_eb[y_tag]),
    .in_tag      ({y_tag, y_bin}),
    .out_valid   (code_valid),
    .out_code    (code),
    .out_tag     (code_tag),
    .busy        (db_busy)
  );

  // A second dB unit takes edge values directly
  logic        direct_valid;
  logic [19:0] direct_re;
  logic [19:0] direct_im;
  logic [6:0]  direct_eb;
  logic [12:0] direct_tag;
  logic        direct_out_valid;
  logic [15:0] direct_code;
  logic [12:0] direct_out_tag;
  logic        direct_busy;

  xta_db #(.TAG_WIDTH(13)) u_db_direct (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (1'b0),
    .in_valid    (direct_valid),
    .in_re       (direct_re),
    .in_im       (direct_im),
    .in_exponent (direct_eb),
    .in_tag      (direct_tag),
    .out_valid   (direct_out_valid),
    .out_code    (direct_code),
    .out_tag     (direct_out_tag),
    .busy        (direct_busy)
  );

  // MODEL
  int base_table  [9];
  int slope_table [8];

  initial begin
    for (int i = 0; i <= 8; i++) begin
      base_table[i] = int'($floor(1024.0 * $ln(1.0 + i / 8.0) / $ln(2.0) + 0.5));
    end
    for (int i = 0; i < 8; i++) begin
      slope_table[i] = base_table[i+1] - base_table[i];
    end
  end

  function automatic longint model_code(longint yr, longint yi, int eb);
    longint q2;
    longint m8;
    longint level;
    longint result;
    int     p;
    q2 = yr * yr + yi * yi;
    if (q2 == 0) begin
      return -32768;
    end
    p = 0;
    for (int i = 0; i < 40; i++) begin
      if (((q2 >> i) & 1) != 0) begin
        p = i;
      end
    end
    m8 = ((q2 * 256) >> p) - 256;
    level = 1024 * p + base_table[m8 >> 5] + ((slope_table[m8 >> 5] * (m8 & 31)) >> 5);
    result = ((level + 2048 * eb) * 12330 + 32768) >>> 16;
    if (result > 32767) begin
      result = 32767;
    end
    if (result < -32767) begin
      result = -32767;
    end
    return result;
  endfunction

  logic [31:0] ref_table [1024];

  function automatic void model_product(int bin, longint gr, longint gi, output longint yr, output longint yi);
    longint rr;
    longint ri;
    logic [31:0] word;
    word = (bin == 1024) ? ref_table[0] : ref_table[bin];
    if (bin == 0) begin
      rr = longint'($signed(word[31:16]));
      ri = 0;
    end else if (bin == 1024) begin
      rr = longint'($signed(word[15:0]));
      ri = 0;
    end else begin
      rr = longint'($signed(word[31:16]));
      ri = longint'($signed(word[15:0]));
    end
    yr = (gr * rr - gi * ri + 16384) >>> 15;
    yi = (gr * ri + gi * rr + 16384) >>> 15;
  endfunction

  // EXPECTED QUEUE
  typedef struct {
    int     channel;
    int     bin;
    longint yr;
    longint yi;
    longint code;
  } expect_t;

  expect_t expected [$];
  expect_t expected_y [$];
  int      errors = 0;
  int      checked = 0;

  always @(posedge clk) begin
    if (rst_n && y_valid && !flush) begin
      if (expected_y.size() == 0) begin
        $display("ERROR: deconv output with nothing expected at %0t bin %0d tag %0d", $time, y_bin, y_tag);
        errors++;
      end else begin
        expect_t e;
        e = expected_y.pop_front();
        if (int'(y_bin) != e.bin || int'(y_tag) != e.channel
            || longint'($signed(y_re)) != e.yr || longint'($signed(y_im)) != e.yi) begin
          $display("ERROR: " , "channel %0d bin %0d: Y (%0d, %0d) bin %0d, expected (%0d, %0d) bin %0d",
                 e.channel, e.bin, $signed(y_re), $signed(y_im), y_bin, e.yr, e.yi, e.bin);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && code_valid && !flush) begin
      if (expected.size() == 0) begin
        $display("ERROR: " , "dB output with nothing expected");
        errors++;
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (longint'($signed(code)) != e.code || int'(code_tag) != e.channel * 2048 + e.bin) begin
          $display("ERROR: " , "channel %0d bin %0d: code %0d tag %0h, expected %0d",
                 e.channel, e.bin, $signed(code), code_tag, e.code);
          errors++;
        end
        checked++;
      end
    end
  end

  // STIMULUS
  function automatic logic [17:0] edge_or_random(int sel);
    case (sel)
      0:       return 18'h20000;
      1:       return 18'h1ffff;
      2:       return 18'h00000;
      3:       return 18'h3ffff;
      4:       return 18'($urandom_range(8)) - 18'd4;
      default: return 18'($urandom);
    endcase
  endfunction

  task automatic load_reference();
    for (int k = 0; k < 1024; k++) begin
      logic [31:0] word;
      case (k % 7)
        0:       word = 32'h8000_8000;
        1:       word = 32'h7fff_7fff;
        2:       word = 32'h8000_7fff;
        3:       word = {$urandom_range(7) * 16'h2000, $urandom_range(7) * 16'h2000};
        default: word = $urandom;
      endcase
      if (k == 0) begin
        word = 32'h8000_7fff;
      end
      ref_table[k] = word;
      @(negedge clk);
      ref_wr_valid = 1'b1;
      ref_wr_addr  = 10'(k);
      ref_wr_data  = word;
    end
    @(negedge clk);
    ref_wr_valid = 1'b0;
  endtask

  task automatic send_channel(int channel, int gap_percent);
    for (int k = 0; k <= 1024; k++) begin
      longint gr;
      longint gi;
      longint yr;
      longint yi;
      expect_t e;
      while ($urandom_range(99) < gap_percent) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_tag   = 2'(channel);
      in_re    = edge_or_random($urandom_range(9));
      in_im    = edge_or_random($urandom_range(9));
      if (k % 97 == 5) begin
        in_re = '0;
        in_im = '0;
      end
      gr = longint'($signed(in_re));
      gi = longint'($signed(in_im));
      model_product(k, gr, gi, yr, yi);
      e.channel = channel;
      e.bin     = k;
      e.yr      = yr;
      e.yi      = yi;
      e.code    = model_code(yr, yi, int'($signed(channel_eb[channel])));
      expected.push_back(e);
      expected_y.push_back(e);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic check_direct(longint yr, longint yi, int eb);
    longint want;
    want = model_code(yr, yi, eb);
    @(negedge clk);
    direct_valid = 1'b1;
    direct_re    = 20'(yr);
    direct_im    = 20'(yi);
    direct_eb    = 7'(eb);
    @(negedge clk);
    direct_valid = 1'b0;
    while (!direct_out_valid) begin
      @(negedge clk);
    end
    if (longint'($signed(direct_code)) != want) begin
      $display("ERROR: " , "direct Y (%0d, %0d) Eb %0d: code %0d, expected %0d", yr, yi, eb, $signed(direct_code), want);
      errors++;
    end
    checked++;
  endtask

  initial begin
    flush        = 1'b0;
    ref_wr_valid = 1'b0;
    ref_wr_addr  = '0;
    ref_wr_data  = '0;
    in_valid     = 1'b0;
    in_re        = '0;
    in_im        = '0;
    in_tag       = '0;
    direct_valid = 1'b0;
    direct_re    = '0;
    direct_im    = '0;
    direct_eb    = '0;
    direct_tag   = '0;
    channel_eb[0] = 7'(-9);
    channel_eb[1] = 7'd0;
    channel_eb[2] = 7'd17;
    channel_eb[3] = 7'd62;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Base and slope figures as given in the specification
    if (base_table[1] != 174 || base_table[7] != 929 || base_table[8] != 1024) begin
      $display("ERROR: " , "dB segment table differs from the specification");
      errors++;
    end

    load_reference();

    // Channels back to back, then with gaps
    send_channel(0, 0);
    send_channel(1, 0);
    send_channel(2, 20);
    send_channel(3, 0);
    repeat (30) @(negedge clk);

    // A flush in mid-channel drops every bin in flight
    fork
      send_channel(1, 0);
      repeat (400) @(negedge clk);
    join_any
    disable fork;
    in_valid = 1'b0;
    flush = 1'b1;
    expected.delete();
    expected_y.delete();
    @(negedge clk);
    flush = 1'b0;
    repeat (20) @(negedge clk);
    if (deconv_busy || db_busy) begin
      $display("ERROR: " , "pipeline busy after flush");
      errors++;
    end
    send_channel(2, 0);
    repeat (30) @(negedge clk);
    if (expected.size() != 0 || expected_y.size() != 0) begin
      $display("ERROR: " , "%0d bins never came out", expected.size());
      errors++;
    end

    // Direct edge values of the dB unit
    check_direct(0, 0, 0);
    check_direct(0, 0, -9);
    check_direct(1, 0, 0);
    check_direct(-1, 0, -9);
    check_direct(0, 1, 62);
    check_direct(-524288, -524288, 62);
    check_direct(524287, 524287, 62);
    check_direct(-524288, 0, -9);
    check_direct(262144, 262144, 0);
    check_direct(3, 4, 5);
    for (int i = 0; i < 2000; i++) begin
      longint yr;
      longint yi;
      int     eb;
      yr = longint'($signed(20'($urandom)));
      yi = longint'($signed(20'($urandom)));
      if (i % 3 == 0) begin
        yr = yr >>> $urandom_range(19);
        yi = yi >>> $urandom_range(19);
      end
      eb = $urandom_range(71) - 9;
      check_direct(yr, yi, eb);
    end
    // Every segment and mantissa step between 2^28 and 2^29
    for (int m = 16384; m <= 23170; m += 3) begin
      check_direct(longint'(m), 0, 0);
    end

    if (errors == 0) begin
      $display("PASS xta_datapath_tb: %0d codes checked", checked);
    end else begin
      $display("FAIL xta_datapath_tb: %0d errors in %0d codes", errors, checked);
    end
    $finish;
  end

endmodule
