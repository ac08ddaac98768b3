`timescale 1ns/1ps

module xta_channel_tb;

  localparam int BIN_LATENCY = 10;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [47:0] adc_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_table = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic        ctl_arm = 1'b0;
  logic        ctl_window = 1'b0;
  logic [1:0]  ctl_lane = '0;
  logic        ctl_phase = 1'b0;
  logic        ctl_first = 1'b0;
  logic        ctl_last = 1'b0;
  logic        ctl_transform = 1'b0;
  logic        ctl_abort = 1'b0;
  logic        ctl_busy;
  logic [5:0]  ctl_exponent;
  logic        bin_req = 1'b0;
  logic [10:0] bin_index = '0;
  logic        bin_valid;
  logic [17:0] bin_re;
  logic [17:0] bin_im;
  logic [3:0]  scan_out;

  xta_channel dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .adc_data      (adc_data),
    .cfg_valid     (cfg_valid),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .ctl_arm       (ctl_arm),
    .ctl_window    (ctl_window),
    .ctl_lane      (ctl_lane),
    .ctl_phase     (ctl_phase),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_transform (ctl_transform),
    .ctl_abort     (ctl_abort),
    .ctl_busy      (ctl_busy),
    .ctl_exponent  (ctl_exponent),
    .bin_req       (bin_req),
    .bin_index     (bin_index),
    .bin_valid     (bin_valid),
    .bin_re        (bin_re),
    .bin_im        (bin_im)
  );

  always #4 core_clk = ~core_clk;

  int          cycle = 0;
  int          errors = 0;
  logic [11:0] offset;
  logic [47:0] word_log [int];
  longint      record [2048];
  int          zr [1024];
  int          zi [1024];
  int          exponent_model;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #1;
    if (!word_log.exists(cycle)) begin
      word_log[cycle] = {$urandom(), $urandom()};
    end
    adc_data = word_log[cycle];
  endtask

  // ARITHMETIC MODEL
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

  function automatic int wrap16(input longint value);
    return int'($signed(16'(value)));
  endfunction

  function automatic void rmul(input int dr, input int di, input int k, output int rr, output int ri);
    int wr, wi;
    twiddle(k, wr, wi);
    rr = int'((longint'(dr) * wr - longint'(di) * wi + 16384) >>> 15);
    ri = int'((longint'(dr) * wi + longint'(di) * wr + 16384) >>> 15);
  endfunction

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic void transform_model(input longint largest);
    int e, sh, peak;
    int tr [4], ti [4];
    int u0r, u0i, u1r, u1i, u2r, u2i, u3r, u3i, dr, di;
    e = 0;
    while ((largest >> e) > 4095) e++;
    for (int m = 0; m < 1024; m++) begin
      zr[m] = int'(record[2 * m] >>> e);
      zi[m] = int'(record[2 * m + 1] >>> e);
    end

    // Load pass
    peak = 0;
    for (int t = 0; t < 256; t++) begin
      for (int i = 0; i < 4; i++) begin
        tr[i] = zr[t + 256 * i];
        ti[i] = zi[t + 256 * i];
      end
      u0r = tr[0] + tr[2];
      u0i = ti[0] + ti[2];
      rmul(tr[0] - tr[2], ti[0] - ti[2], 2 * t, u2r, u2i);
      u1r = tr[1] + tr[3];
      u1i = ti[1] + ti[3];
      rmul(tr[1] - tr[3], ti[1] - ti[3], 2 * t + 512, u3r, u3i);
      zr[t] = wrap16(u0r + u1r);
      zi[t] = wrap16(u0i + u1i);
      rmul(u0r - u1r, u0i - u1i, 4 * t, dr, di);
      zr[t + 256] = wrap16(dr);
      zi[t + 256] = wrap16(di);
      zr[t + 512] = wrap16(u2r + u3r);
      zi[t + 512] = wrap16(u2i + u3i);
      rmul(u2r - u3r, u2i - u3i, 4 * t, dr, di);
      zr[t + 768] = wrap16(dr);
      zi[t + 768] = wrap16(di);
      for (int i = 0; i < 4; i++) begin
        peak = magnitude(zr[t + 256 * i]) > peak ? magnitude(zr[t + 256 * i]) : peak;
        peak = magnitude(zi[t + 256 * i]) > peak ? magnitude(zi[t + 256 * i]) : peak;
      end
    end
    exponent_model = e;

    // Passes 3 to 10
    for (int pass = 3; pass <= 10; pass++) begin
      int h;
      int next_peak;
      h = 1 << (10 - pass);
      sh = peak < 11585 ? 0 : (peak < 23170 ? 1 : 2);
      exponent_model += sh;
      next_peak = 0;
      for (int m = 0; m < 1024; m++) begin
        if ((m & h) == 0) begin
          int ar, ai, br, bi, yr, yi;
          ar = zr[m] >>> sh;
          ai = zi[m] >>> sh;
          br = zr[m + h] >>> sh;
          bi = zi[m + h] >>> sh;
          rmul(ar - br, ai - bi, (m % h) * (1024 / h), yr, yi);
          zr[m] = wrap16(ar + br);
          zi[m] = wrap16(ai + bi);
          zr[m + h] = wrap16(yr);
          zi[m + h] = wrap16(yi);
          for (int i = 0; i < 2; i++) begin
            int w;
            w = m + i * h;
            next_peak = magnitude(zr[w]) > next_peak ? magnitude(zr[w]) : next_peak;
            next_peak = magnitude(zi[w]) > next_peak ? magnitude(zi[w]) : next_peak;
          end
        end
      end
      peak = next_peak;
    end
  endfunction

  function automatic int bit_reverse(input int value);
    int r;
    r = 0;
    for (int i = 0; i < 10; i++) r |= ((value >> i) & 1) << (9 - i);
    return r;
  endfunction

  function automatic logic [35:0] expected_bin(input int k);
    int ar, ai, br, bi, rr, ri, a, b;
    a = bit_reverse(k % 1024);
    b = bit_reverse((1024 - k) % 1024);
    ar = zr[a];
    ai = zi[a];
    br = zr[b];
    bi = zi[b];
    // V = (wi, -wr) of W(k) is W(k + 512)
    rmul(ar - br, ai + bi, k + 512, rr, ri);
    return {18'(ar + br + rr), 18'(ai - bi + ri)};
  endfunction

  // WINDOWS
  longint largest = 0;

  task automatic run_window(input int lane, input bit phase, input bit first, input bit last);
    int start;
    start = cycle;
    for (int i = 1; i <= 260; i++) word_log[start + i] = {$urandom(), $urandom()};
    next_cycle();
    ctl_window = 1'b1;
    ctl_lane   = 2'(lane);
    ctl_phase  = phase;
    ctl_first  = first;
    ctl_last   = last;
    for (int j = 0; j < 1024; j++) begin
      int          position;
      logic [11:0] raw;
      logic [12:0] d;
      position = lane + j;
      raw = word_log[start + position / 4][12 * (position % 4) +: 12];
      d = {1'b0, raw} - {1'b0, offset};
      record[2 * j + int'(phase)] = (first ? 0 : record[2 * j + int'(phase)]) + longint'($signed(d));
      if (last) begin
        longint mag;
        mag = record[2 * j + int'(phase)];
        mag = mag < 0 ? -mag : mag;
        largest = mag > largest ? mag : largest;
      end
    end
    next_cycle();
    ctl_window = 1'b0;
    repeat (300) next_cycle();
  endtask

  // BIN CHECK
  int          request_log [int];
  int          checked = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && bin_req) request_log[cycle] = int'(bin_index);
    if (core_rst_n && bin_valid) begin
      if (!request_log.exists(cycle - BIN_LATENCY)) begin
        $display("ERROR: bin_valid at cycle %0d without a request", cycle);
        errors++;
      end else begin
        int k;
        logic [35:0] want;
        k = request_log[cycle - BIN_LATENCY];
        want = expected_bin(k);
        if ({bin_re, bin_im} != want) begin
          $display("ERROR: bin %0d gave (%0d, %0d), expected (%0d, %0d)", k, $signed(bin_re),
                   $signed(bin_im), $signed(want[35:18]), $signed(want[17:0]));
          errors++;
        end
        checked++;
      end
    end
  end

  // Gated unit clocks must stay still while the channel is idle
  int unit_edges = 0;
  bit count_edges = 1'b0;

  always @(posedge dut.capture_clk or posedge dut.transform_clk or posedge dut.readout_clk) begin
    if (count_edges) unit_edges++;
  end

  int corners [7] = '{0, 1, 511, 512, 513, 1023, 1024};

  initial begin
    int xform_start;
    int xform_cycles;
    #1 core_rst_n = 1'b0;
    offset = 12'd2048 + 12'($urandom_range(200));
    repeat (5) next_cycle();
    if ($isunknown({ctl_busy, ctl_exponent, bin_valid, bin_re, bin_im, scan_out})) begin
      $display("ERROR: unknown output in reset");
      errors++;
    end
    core_rst_n = 1'b1;
    repeat (3) next_cycle();

    // Configuration
    cfg_valid = 1'b1;
    cfg_table = 1'b0;
    cfg_addr  = 8'd0;
    cfg_data  = 32'(offset);
    next_cycle();
    for (int k = 0; k < 256; k++) begin
      cfg_table = 1'b1;
      cfg_addr  = 8'(k);
      cfg_data  = {16'(table_c(k)), 16'(table_s(k))};
      next_cycle();
    end
    cfg_valid = 1'b0;
    cfg_table = 1'b0;
    repeat (5) next_cycle();

    count_edges = 1'b1;
    repeat (50) next_cycle();
    count_edges = 1'b0;
    if (unit_edges != 0) begin
      $display("ERROR: %0d unit clock edges while idle", unit_edges);
      errors++;
    end

    // One shot per phase
    ctl_arm = 1'b1;
    repeat (10) next_cycle();
    run_window(2, 1'b0, 1'b1, 1'b1);
    run_window(1, 1'b1, 1'b1, 1'b1);
    ctl_arm = 1'b0;
    repeat (10) next_cycle();
    if (dut.u_average.max_mag != 32'(largest)) begin
      $display("ERROR: max_mag %0d, expected %0d", dut.u_average.max_mag, largest);
      errors++;
    end

    // Transform
    transform_model(largest);
    ctl_transform = 1'b1;
    next_cycle();
    ctl_transform = 1'b0;
    xform_start = cycle;
    next_cycle();
    next_cycle();
    while (ctl_busy) next_cycle();
    xform_cycles = cycle - xform_start;
    $display("transform took %0d cycles, exponent %0d (model %0d)", xform_cycles, ctl_exponent, exponent_model);
    if (int'(ctl_exponent) != exponent_model) begin
      $display("ERROR: exponent %0d, expected %0d", ctl_exponent, exponent_model);
      errors++;
    end
    repeat (3) next_cycle();

    // Readout
    foreach (corners[i]) begin
      bin_req   = 1'b1;
      bin_index = 11'(corners[i]);
      next_cycle();
    end
    for (int i = 0; i < 40; i++) begin
      bin_req   = 1'b1;
      bin_index = 11'($urandom_range(1024));
      next_cycle();
    end
    bin_req = 1'b0;
    repeat (20) next_cycle();
    if (checked != 47) begin
      $display("ERROR: %0d bins checked", checked);
      errors++;
    end

    unit_edges = 0;
    count_edges = 1'b1;
    repeat (50) next_cycle();
    count_edges = 1'b0;
    if (unit_edges != 0) begin
      $display("ERROR: %0d unit clock edges after the readout", unit_edges);
      errors++;
    end

    $display("%0d bins checked", checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
