`timescale 1ns/1ps

module xta_readout_tb;

  localparam int LATENCY = 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              bin_req = 1'b0;
  logic [10:0]       bin_index = '0;
  logic [3:0]        a_en, b_en, a_we, b_we;
  logic [3:0][8:0]   a_addr, b_addr;
  logic [3:0][31:0]  a_wdata, b_wdata;
  logic [3:0][31:0]  a_rdata, b_rdata;
  logic              tw_en;
  logic [7:0]        tw_addr;
  logic [31:0]       tw_rdata;
  logic              bin_valid;
  logic [17:0]       bin_re;
  logic [17:0]       bin_im;

  xta_readout dut (.*);

  always #4 clk = ~clk;

  // MEMORIES
  // Requests go through pin registers, the macro and its read register, so data is back three cycles later.
  logic [31:0] bank [4][512];
  logic [31:0] table_word [256];
  logic [3:0]       pin_a_en, pin_b_en;
  logic [3:0][8:0]  pin_a_addr, pin_b_addr;
  logic [3:0][31:0] dout_a, dout_b;
  logic             pin_tw_en;
  logic [7:0]       pin_tw_addr;
  logic [31:0]      dout_tw;
  int               errors = 0;

  always @(posedge clk) begin
    pin_a_en    <= a_en;
    pin_b_en    <= b_en;
    pin_a_addr  <= a_addr;
    pin_b_addr  <= b_addr;
    pin_tw_en   <= tw_en;
    pin_tw_addr <= tw_addr;
    for (int b = 0; b < 4; b++) begin
      if (pin_a_en[b]) dout_a[b] <= bank[b][pin_a_addr[b]];
      if (pin_b_en[b]) dout_b[b] <= bank[b][pin_b_addr[b]];
      a_rdata[b] <= dout_a[b];
      b_rdata[b] <= dout_b[b];
      if (a_en[b] && b_en[b] && a_addr[b] == b_addr[b]) begin
        $display("ERROR: both ports of bank %0d on address %0d", b, a_addr[b]);
        errors++;
      end
    end
    if (pin_tw_en) dout_tw <= table_word[pin_tw_addr];
    tw_rdata <= dout_tw;
    if ((a_en & a_we) != 0 || (b_en & b_we) != 0) begin
      $display("ERROR: readout writes a bank");
      errors++;
    end
  end

  // MODEL
  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++) bit_reverse[i] = value[9 - i];
  endfunction

  function automatic logic [31:0] spectrum(input int k);
    logic [9:0] m;
    logic [1:0] b;
    m = bit_reverse(10'(k));
    b = {m[1] ^ m[3] ^ m[5] ^ m[7] ^ m[9], m[0] ^ m[2] ^ m[4] ^ m[6] ^ m[8]};
    return bank[b][m[9:1]];
  endfunction

  function automatic int table_c(input int k);
    return $rtoi($floor(32767.0 * $cos(2.0 * 3.14159265358979 * k / 2048.0) + 0.5));
  endfunction

  function automatic int table_s(input int k);
    return $rtoi($floor(32767.0 * $sin(2.0 * 3.14159265358979 * k / 2048.0) + 0.5));
  endfunction

  function automatic void twiddle(input int k, output int wr, output int wi);
    int r, i;
    if (k >= 512) begin
      twiddle(k - 512, r, i);
      wr = i;
      wi = -r;
    end else if (k < 256) begin
      wr = table_c(k);
      wi = -table_s(k);
    end else if (k == 256) begin
      wr = 23170;
      wi = -23170;
    end else begin
      wr = table_s(512 - k);
      wi = -table_c(512 - k);
    end
  endfunction

  function automatic logic [35:0] expected_bin(input int k);
    logic [31:0] a, b;
    longint ar, ai, br, bi, pr, pi, qr, qi, vr, vi, rr, ri;
    int wr, wi;
    a = spectrum(k % 1024);
    b = spectrum((1024 - k) % 1024);
    ar = longint'($signed(a[31:16]));
    ai = longint'($signed(a[15:0]));
    br = longint'($signed(b[31:16]));
    bi = longint'($signed(b[15:0]));
    pr = ar + br;
    pi = ai - bi;
    qr = ar - br;
    qi = ai + bi;
    twiddle(k, wr, wi);
    vr = wi;
    vi = -wr;
    rr = (qr * vr - qi * vi + 16384) >>> 15;
    ri = (qr * vi + qi * vr + 16384) >>> 15;
    return {18'(pr + rr), 18'(pi + ri)};
  endfunction

  // CHECK
  int          checked = 0;
  logic [10:0] request_log [int];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && bin_req) begin
      request_log[cycle] = bin_index;
    end
    if (rst_n && bin_valid) begin
      int k;
      logic [35:0] want;
      if (!request_log.exists(cycle - LATENCY)) begin
        $display("ERROR: bin_valid at cycle %0d without a request %0d cycles before", cycle, LATENCY);
        errors++;
      end else begin
        k = int'(request_log[cycle - LATENCY]);
        want = expected_bin(k);
        if ({bin_re, bin_im} != want) begin
          $display("ERROR: bin %0d gave (%0d, %0d), expected (%0d, %0d)", k, $signed(bin_re),
                   $signed(bin_im), $signed(want[35:18]), $signed(want[17:0]));
          errors++;
        end
        checked++;
      end
    end else if (rst_n && request_log.exists(cycle - LATENCY)) begin
      $display("ERROR: no bin_valid %0d cycles after the request at cycle %0d", LATENCY, cycle - LATENCY);
      errors++;
    end
  end

  task automatic request(input int k);
    @(posedge clk);
    #1;
    bin_req   = 1'b1;
    bin_index = 11'(k);
  endtask

  task automatic pause(input int cycles);
    @(posedge clk);
    #1;
    bin_req = 1'b0;
    repeat (cycles - 1) @(posedge clk);
  endtask

  task automatic fill_spectrum(input bit full_scale);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        if (full_scale) begin
          bank[b][w] = {($urandom() % 2) ? 16'h8000 : 16'h7fff, ($urandom() % 2) ? 16'h8000 : 16'h7fff};
        end else begin
          bank[b][w] = $urandom();
        end
      end
    end
  endtask

  int corners [7] = '{0, 1, 511, 512, 513, 1023, 1024};

  initial begin
    for (int k = 0; k < 256; k++) begin
      table_word[k] = {16'(table_c(k)), 16'(table_s(k))};
    end
    fill_spectrum(1'b0);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Corner bins back to back, then one at a time
    foreach (corners[i]) request(corners[i]);
    pause(12);
    foreach (corners[i]) begin
      request(corners[i]);
      pause(3);
    end

    // Random bins at full rate and with gaps
    for (int i = 0; i < 400; i++) begin
      request($urandom_range(1024));
      if ($urandom_range(7) == 0) pause($urandom_range(4, 1));
    end
    pause(12);

    // Every bin once over a full-scale spectrum
    fill_spectrum(1'b1);
    for (int k = 0; k <= 1024; k++) request(k);
    pause(12);

    if (checked != 2 * 7 + 400 + 1025) begin
      $display("ERROR: %0d bins checked", checked);
      errors++;
    end
    $display("%0d bins checked", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
