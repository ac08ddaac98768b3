// Unit testbench of the transform against a bit-exact model of the record transform.
`timescale 1ns / 1ps

module xta_transform_tb;

  parameter int BUTTERFLIES = 2;
  parameter int SEED = 1;
  parameter bit MACROS = 1'b0;     // banks and table through the wrappers and the kit models
  parameter int CYCLE_LIMIT = (BUTTERFLIES == 2) ? 2760 : 5500;

  logic clk = 1'b0;
  logic rst_n;
  logic start;
  logic abort;
  logic [31:0] max_mag;
  logic [3:0]       a_en;
  logic [3:0]       b_en;
  logic [3:0]       a_we;
  logic [3:0]       b_we;
  logic [3:0][8:0]  a_addr;
  logic [3:0][8:0]  b_addr;
  logic [3:0][31:0] a_wdata;
  logic [3:0][31:0] b_wdata;
  logic [3:0][31:0] a_rdata;
  logic [3:0][31:0] b_rdata;
  logic             tw_en;
  logic [7:0]       tw_addr;
  logic [31:0]      tw_rdata;
  logic             busy;
  logic [5:0]       exponent;

  always #3.90625 clk = ~clk;

  xta_transform #(.BUTTERFLIES(BUTTERFLIES)) dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .abort    (abort),
    .max_mag  (max_mag),
    .a_en     (a_en),
    .b_en     (b_en),
    .a_we     (a_we),
    .b_we     (b_we),
    .a_addr   (a_addr),
    .b_addr   (b_addr),
    .a_wdata  (a_wdata),
    .b_wdata  (b_wdata),
    .a_rdata  (a_rdata),
    .b_rdata  (b_rdata),
    .tw_en    (tw_en),
    .tw_addr  (tw_addr),
    .tw_rdata (tw_rdata),
    .busy     (busy),
    .exponent (exponent)
  );

  int errors = 0;

  // BANK AND TABLE MODEL
  // Request in cycle t, pin flops at its end, macro access at the next edge,
  // read-data register at the edge after, visible in cycle t + 3.
  logic [31:0] bank [4][512];
  logic [31:0] table_word [256];
  event        copy_in;
  event        copy_out;

  logic [3:0]       pin_a_en;
  logic [3:0]       pin_b_en;
  logic [3:0]       pin_a_we;
  logic [3:0]       pin_b_we;
  logic [3:0][8:0]  pin_a_addr;
  logic [3:0][8:0]  pin_b_addr;
  logic [3:0][31:0] pin_a_wdata;
  logic [3:0][31:0] pin_b_wdata;
  logic [3:0][31:0] a_dout;
  logic [3:0][31:0] b_dout;
  logic [3:0]       a_read_done;
  logic [3:0]       b_read_done;
  logic             pin_tw_en;
  logic [7:0]       pin_tw_addr;
  logic [31:0]      tw_dout;
  logic             tw_read_done;

  always @(posedge clk) begin
    pin_a_en    <= a_en;
    pin_b_en    <= b_en;
    pin_a_we    <= a_we;
    pin_b_we    <= b_we;
    pin_a_addr  <= a_addr;
    pin_b_addr  <= b_addr;
    pin_a_wdata <= a_wdata;
    pin_b_wdata <= b_wdata;
    pin_tw_en   <= tw_en;
    pin_tw_addr <= tw_addr;
  end

  if (MACROS) begin : g_macros
    for (genvar b = 0; b < 4; b++) begin : g_bank
      xta_sram_2p512x32 u_sram (
        .clk     (clk),
        .a_en    (pin_a_en[b]),
        .a_we    (pin_a_we[b]),
        .a_addr  (pin_a_addr[b]),
        .a_wdata (pin_a_wdata[b]),
        .a_rdata (a_rdata[b]),
        .b_en    (pin_b_en[b]),
        .b_we    (pin_b_we[b]),
        .b_addr  (pin_b_addr[b]),
        .b_wdata (pin_b_wdata[b]),
        .b_rdata (b_rdata[b])
      );

      always @(copy_in) begin
        for (int a = 0; a < 512; a++) u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = bank[b][a];
      end

      always @(copy_out) begin
        for (int a = 0; a < 512; a++) bank[b][a] = u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a];
      end
    end

    xta_sram_1p256x32 u_table (
      .clk   (clk),
      .en    (pin_tw_en),
      .we    (1'b0),
      .addr  (pin_tw_addr),
      .wdata (32'd0),
      .rdata (tw_rdata)
    );

    always @(copy_in) begin
      for (int a = 0; a < 256; a++) u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = table_word[a];
    end
  end else begin : g_model
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      a_read_done[b] <= pin_a_en[b] & ~pin_a_we[b];
      b_read_done[b] <= pin_b_en[b] & ~pin_b_we[b];
      if (pin_a_en[b]) begin
        if (pin_a_we[b]) bank[b][pin_a_addr[b]] <= pin_a_wdata[b];
        else a_dout[b] <= bank[b][pin_a_addr[b]];
      end
      if (pin_b_en[b]) begin
        if (pin_b_we[b]) bank[b][pin_b_addr[b]] <= pin_b_wdata[b];
        else b_dout[b] <= bank[b][pin_b_addr[b]];
      end
      if (a_read_done[b]) a_rdata[b] <= a_dout[b];
      if (b_read_done[b]) b_rdata[b] <= b_dout[b];
    end
    tw_read_done <= pin_tw_en;
    if (pin_tw_en) tw_dout <= table_word[pin_tw_addr];
    if (tw_read_done) tw_rdata <= tw_dout;
  end
  end

  // REQUEST CHECKS
  // Each slot is read at most once and written at most once per pass, and
  // written only after its read in that pass (the load pass included).
  bit  slot_read [4][512];
  bit  slot_written [4][512];
  int  pass_seen = -1;
  int  reads_in_pass;
  int  writes_in_pass;
  bit  watch = 1'b0;
  bit  quiet = 1'b0;    // no request allowed

  task automatic check_pass_counts(input int pass_number);
    int want_reads;
    want_reads = (pass_number == 2) ? 2048 : 1024;
    if (reads_in_pass != want_reads || writes_in_pass != 1024) begin
      $error("pass %0d: %0d reads and %0d writes, expected %0d and 1024", pass_number, reads_in_pass, writes_in_pass, want_reads);
      errors++;
    end
  endtask

  task automatic clear_slots();
    foreach (slot_read[b, a]) begin
      slot_read[b][a]    = 1'b0;
      slot_written[b][a] = 1'b0;
    end
    reads_in_pass  = 0;
    writes_in_pass = 0;
  endtask

  task automatic note_access(input int b, input int port, input bit write, input int address);
    if (write) begin
      if (!slot_read[b][address]) begin
        $error("pass %0d: bank %0d address %0d written before it was read", pass_seen, b, address);
        errors++;
      end
      if (slot_written[b][address]) begin
        $error("pass %0d: bank %0d address %0d written twice", pass_seen, b, address);
        errors++;
      end
      slot_written[b][address] = 1'b1;
      writes_in_pass++;
    end else begin
      if (slot_read[b][address] || slot_written[b][address]) begin
        $error("pass %0d: bank %0d address %0d read again or after its write (port %0d)", pass_seen, b, address, port);
        errors++;
      end
      slot_read[b][address] = 1'b1;
      reads_in_pass++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (quiet && (|a_en || |b_en || tw_en)) begin
        $error("request while the transform is stopped");
        errors++;
      end
      for (int b = 0; b < 4; b++) begin
        if (a_en[b] && b_en[b] && a_addr[b] == b_addr[b]) begin
          $error("bank %0d: both ports on address %0d", b, a_addr[b]);
          errors++;
        end
        if ($isunknown({a_en[b], b_en[b]}) || (a_en[b] && $isunknown({a_we[b], a_addr[b]})) ||
            (b_en[b] && $isunknown({b_we[b], b_addr[b]}))) begin
          $error("bank %0d: unknown request", b);
          errors++;
        end
      end
      if (tw_en && $isunknown(tw_addr)) begin
        $error("unknown twiddle address");
        errors++;
      end
      if (watch && busy) begin
        if (int'(dut.pass) != pass_seen) begin
          if (pass_seen >= 2) check_pass_counts(pass_seen);
          pass_seen = int'(dut.pass);
          clear_slots();
        end
        for (int b = 0; b < 4; b++) begin
          if (a_en[b]) note_access(b, 0, a_we[b], int'(a_addr[b]));
          if (b_en[b]) note_access(b, 1, b_we[b], int'(b_addr[b]));
        end
      end
    end
  end

  // REFERENCE MODEL
  int    model_wraps;
  int    model_shift_two;
  string model_shifts;

  function automatic int wrap16(input longint value);
    if (value > 32767 || value < -32768) model_wraps++;
    return int'(shortint'(value));
  endfunction

  function automatic int table_cos(input int k);
    return int'(shortint'(table_word[k][31:16]));
  endfunction

  function automatic int table_sin(input int k);
    return int'(shortint'(table_word[k][15:0]));
  endfunction

  function automatic void twiddle(input int k, output int wr, output int wi);
    int r;
    int i;
    if (k <= 255) begin
      wr = table_cos(k);
      wi = -table_sin(k);
    end else if (k == 256) begin
      wr = 23170;
      wi = -23170;
    end else if (k <= 511) begin
      wr = table_sin(512 - k);
      wi = -table_cos(512 - k);
    end else begin
      twiddle(k - 512, r, i);
      wr = i;
      wi = -r;
    end
    wr = int'(shortint'(wr));
    wi = int'(shortint'(wi));
  endfunction

  function automatic void rmul(input int dr, input int di, input int k, output int yr, output int yi);
    int wr;
    int wi;
    longint real_part;
    longint imag_part;
    twiddle(k, wr, wi);
    real_part = longint'(dr) * wr - longint'(di) * wi + 16384;
    imag_part = longint'(dr) * wi + longint'(di) * wr + 16384;
    yr = wrap16(real_part >>> 15);
    yi = wrap16(imag_part >>> 15);
  endfunction

  function automatic void butterfly(input int ar, input int ai, input int br, input int bi, input int k,
                                    input int sh, output int xr, output int xi, output int yr, output int yi);
    int as_r;
    int as_i;
    int bs_r;
    int bs_i;
    as_r = ar >>> sh;
    as_i = ai >>> sh;
    bs_r = br >>> sh;
    bs_i = bi >>> sh;
    xr = wrap16(longint'(as_r) + longint'(bs_r));
    xi = wrap16(longint'(as_i) + longint'(bs_i));
    rmul(as_r - bs_r, as_i - bs_i, k, yr, yi);
  endfunction

  function automatic int sum_bank(input int x);
    int pe;
    int po;
    pe = 0;
    po = 0;
    for (int bit_index = 0; bit_index <= 10; bit_index++) begin
      if (x[bit_index]) begin
        if (bit_index % 2 == 0) pe ^= 1;
        else po ^= 1;
      end
    end
    return 2 * pe + po;
  endfunction

  function automatic int largest(input int zr[1024], input int zi[1024]);
    int p;
    p = 0;
    for (int m = 0; m < 1024; m++) begin
      if (zr[m] > p) p = zr[m];
      if (-zr[m] > p) p = -zr[m];
      if (zi[m] > p) p = zi[m];
      if (-zi[m] > p) p = -zi[m];
    end
    return p;
  endfunction

  int          record [2048];
  int          out_re [1024];
  int          out_im [1024];
  int          model_e;
  int          model_exponent;
  logic [31:0] expected [4][512];

  function automatic void model_transform(input logic [31:0] magnitude);
    int zr [1024];
    int zi [1024];
    int p;
    int sh;
    int u0r, u0i, u1r, u1i, u2r, u2i, u3r, u3i;
    int h;
    int x;

    model_wraps     = 0;
    model_shift_two = 0;
    model_shifts    = "";

    // load pass exponent
    model_e = 0;
    while ((magnitude >> model_e) > 32'd4095) model_e++;
    for (int m = 0; m < 1024; m++) begin
      zr[m] = int'(shortint'(record[2 * m] >>> model_e));
      zi[m] = int'(shortint'(record[2 * m + 1] >>> model_e));
    end

    // stages 1 and 2
    for (int t = 0; t < 256; t++) begin
      butterfly(zr[t], zi[t], zr[t + 512], zi[t + 512], 2 * t, 0, u0r, u0i, u2r, u2i);
      butterfly(zr[t + 256], zi[t + 256], zr[t + 768], zi[t + 768], 2 * t + 512, 0, u1r, u1i, u3r, u3i);
      butterfly(u0r, u0i, u1r, u1i, 4 * t, 0, zr[t], zi[t], zr[t + 256], zi[t + 256]);
      butterfly(u2r, u2i, u3r, u3i, 4 * t, 0, zr[t + 512], zi[t + 512], zr[t + 768], zi[t + 768]);
    end
    model_exponent = model_e;

    // passes 3 to 10
    for (int s = 3; s <= 10; s++) begin
      p = largest(zr, zi);
      sh = (p < 11585) ? 0 : (p < 23170) ? 1 : 2;
      if (sh == 2) model_shift_two++;
      model_shifts = {model_shifts, $sformatf("%0d", sh)};
      model_exponent += sh;
      h = 1 << (10 - s);
      for (int m = 0; m < 1024; m++) begin
        if ((m & h) == 0) begin
          butterfly(zr[m], zi[m], zr[m + h], zi[m + h], (m % h) * (1024 / h), sh,
                    zr[m], zi[m], zr[m + h], zi[m + h]);
        end
      end
    end

    // banks after the transform
    for (int y = 0; y < 2048; y++) begin
      expected[sum_bank(y)][y >> 2] = record[y];
    end
    for (int m = 0; m < 1024; m++) begin
      x = 2 * m;
      expected[sum_bank(x)][x >> 2] = {zr[m][15:0], zi[m][15:0]};
      out_re[m] = zr[m];
      out_im[m] = zi[m];
    end
  endfunction

  // Floating point DFT of the record against the model output, in output LSBs
  function automatic real dft_error();
    real cos_table [1024];
    real sin_table [1024];
    real acc_re;
    real acc_im;
    real scale;
    real worst;
    real diff;
    int  position;
    int  reversed;
    for (int n = 0; n < 1024; n++) begin
      cos_table[n] = $cos(2.0 * 3.14159265358979323846 * n / 1024.0);
      sin_table[n] = $sin(2.0 * 3.14159265358979323846 * n / 1024.0);
    end
    scale = 2.0 ** model_exponent;
    worst = 0.0;
    for (int k = 0; k < 1024; k++) begin
      acc_re = 0.0;
      acc_im = 0.0;
      for (int n = 0; n < 1024; n++) begin
        position = (n * k) % 1024;
        acc_re += record[2 * n] * cos_table[position] + record[2 * n + 1] * sin_table[position];
        acc_im += record[2 * n + 1] * cos_table[position] - record[2 * n] * sin_table[position];
      end
      reversed = 0;
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        if (k[bit_index]) reversed |= 1 << (9 - bit_index);
      end
      diff = (acc_re / scale - out_re[reversed]);
      if (diff < 0) diff = -diff;
      if (diff > worst) worst = diff;
      diff = (acc_im / scale - out_im[reversed]);
      if (diff < 0) diff = -diff;
      if (diff > worst) worst = diff;
    end
    return worst;
  endfunction

  // STIMULUS
  task automatic load_record(input logic [31:0] magnitude_override, input bit use_override);
    logic [31:0] magnitude;
    magnitude = 32'd0;
    for (int y = 0; y < 2048; y++) begin
      bank[sum_bank(y)][y >> 2] = record[y];
      if (record[y] < 0 && 32'(-record[y]) > magnitude) magnitude = 32'(-record[y]);
      if (record[y] >= 0 && 32'(record[y]) > magnitude) magnitude = 32'(record[y]);
    end
    if (use_override) magnitude = magnitude_override;
    max_mag = magnitude;
    model_transform(magnitude);
  endtask

  task automatic run_case(input string name, input bit check_float);
    int  cycles;
    int  mismatches;
    real worst;
    -> copy_in;
    @(negedge clk);
    start = 1'b1;
    watch = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * CYCLE_LIMIT) begin
        $error("%s: transform does not finish", name);
        errors++;
        break;
      end
    end
    @(negedge clk);
    if (pass_seen >= 2) check_pass_counts(pass_seen);
    if (pass_seen != 10) begin
      $error("%s: ended in pass %0d", name, pass_seen);
      errors++;
    end
    watch = 1'b0;
    pass_seen = -1;
    repeat (4) @(negedge clk);
    -> copy_out;
    #1;

    mismatches = 0;
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 512; a++) begin
        if (bank[b][a] !== expected[b][a]) begin
          if (mismatches < 5) $error("%s: bank %0d address %0d is %08h, expected %08h", name, b, a, bank[b][a], expected[b][a]);
          mismatches++;
        end
      end
    end
    if (int'(exponent) != model_exponent) begin
      $error("%s: exponent %0d, expected %0d", name, exponent, model_exponent);
      errors++;
    end
    if (cycles > CYCLE_LIMIT) begin
      $error("%s: %0d cycles, over %0d", name, cycles, CYCLE_LIMIT);
      errors++;
    end
    if (model_wraps != 0) begin
      $error("%s: %0d butterfly outputs of the model wrap", name, model_wraps);
      errors++;
    end
    errors += mismatches;
    worst = check_float ? dft_error() : 0.0;
    if (check_float && worst > 256.0) begin
      $error("%s: model output is %0.1f LSB off the floating point transform", name, worst);
      errors++;
    end
    $display("CASE %-18s e %2d shifts %s E %2d cycles %0d mismatches %0d dft_error %0.2f",
             name, model_e, model_shifts, model_exponent, cycles, mismatches, worst);
  endtask

  task automatic fill_random(input int amplitude);
    for (int y = 0; y < 2048; y++) begin
      record[y] = int'($urandom_range(2 * amplitude)) - amplitude;
    end
  endtask

  task automatic fill_zero();
    for (int y = 0; y < 2048; y++) record[y] = 0;
  endtask

  initial begin
    int dummy;
    real angle;
    dummy = $urandom(SEED);
    rst_n   = 1'b0;
    start   = 1'b0;
    abort   = 1'b0;
    max_mag = 32'd0;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / 2048.0;
      table_word[k] = {16'($rtoi($floor(32767.0 * $cos(angle) + 0.5))), 16'($rtoi($floor(32767.0 * $sin(angle) + 0.5)))};
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // random sums of 21 bits
    fill_random(1 << 20);
    load_record(0, 0);
    run_case("random_21bit", 1);

    // small random sums
    fill_random(100);
    load_record(0, 0);
    run_case("random_small", 1);

    // every sum at full scale with random sign
    for (int y = 0; y < 2048; y++) record[y] = ($urandom_range(1) == 1) ? 4095 : -4096;
    load_record(0, 0);
    run_case("random_sign_full", 1);

    // constant full scale
    for (int y = 0; y < 2048; y++) record[y] = 4095;
    load_record(0, 0);
    run_case("constant_full", 1);

    // alternating sign, all energy at word 1
    for (int y = 0; y < 2048; y++) record[y] = ((y >> 1) % 2 == 0) ? 4095 : -4095;
    load_record(0, 0);
    run_case("alternating", 1);

    // sign period of four words
    for (int y = 0; y < 2048; y++) record[y] = ((y >> 1) % 4 < 2) ? 1048575 : -1048575;
    load_record(0, 0);
    run_case("sign_pairs", 1);

    // complex tone on a bin
    for (int m = 0; m < 1024; m++) begin
      angle = 2.0 * 3.14159265358979323846 * 37.0 * m / 1024.0;
      record[2 * m]     = $rtoi($floor(200000.0 * $cos(angle) + 0.5));
      record[2 * m + 1] = $rtoi($floor(200000.0 * $sin(angle) + 0.5));
    end
    load_record(0, 0);
    run_case("tone", 1);

    // Design review case R4 inside the transform: the load pass leaves
    // 11584(1+j) at word 32 and its negative at word 160, which pass 3 pairs
    // under W(256) = (1-j)/sqrt(2), giving 32764 and so a shift of 2.
    for (int noise = 0; noise < 2; noise++) begin
      fill_random(noise * 40);
      for (int i = 0; i < 4; i++) begin
        record[2 * (32 + 256 * i)]      = 2896;
        record[2 * (32 + 256 * i) + 1]  = 2896;
        record[2 * (160 + 256 * i)]     = -2896;
        record[2 * (160 + 256 * i) + 1] = -2896;
      end
      load_record(0, 0);
      run_case(noise == 0 ? "r4_growth" : "r4_growth_noise", 1);
      if (model_shift_two == 0) begin
        $error("r4 case did not reach a shift of 2");
        errors++;
      end
    end

    // Shift limits hit exactly. The load pass adds the four words of step 32,
    // so a component of 11585 or 11584 reaches pass 3 as P. Words of 8192(1+j)
    // and -8192(1+j) or -8191(1+j) meet in pass 3 under W(256) and give 23170
    // or 23169 in pass 4.
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int variant = 0; variant < 4; variant++) begin
        string name;
        int    limit;
        limit = (variant < 2) ? 11585 - variant : 23172 - variant;
        fill_zero();
        if (variant < 2) begin
          record[2 * 32]         = 4095;
          record[2 * (32 + 256)] = 4095;
          record[2 * (32 + 512)] = 3395 - variant;
        end else begin
          for (int i = 0; i < 4; i++) begin
            record[2 * (32 + 256 * i)]      = 2048;
            record[2 * (32 + 256 * i) + 1]  = 2048;
            record[2 * (160 + 256 * i)]     = -2048;
            record[2 * (160 + 256 * i) + 1] = -2048;
          end
          if (variant == 3) begin
            record[2 * (160 + 768)]     = -2047;
            record[2 * (160 + 768) + 1] = -2047;
          end
        end
        if (polarity == 1) begin
          for (int y = 0; y < 2048; y++) record[y] = -record[y];
        end
        load_record(0, 0);
        name = (polarity == 1) ? $sformatf("limit_minus_%0d", limit) : $sformatf("limit_%0d", limit);
        run_case(name, 1);
      end
    end

    fill_zero();
    load_record(0, 0);
    run_case("all_zero", 1);

    fill_zero();
    record[0] = 3000;
    load_record(0, 0);
    run_case("impulse_0", 1);

    fill_zero();
    record[2 * 613 + 1] = -1000000;
    load_record(0, 0);
    run_case("impulse_613_imag", 1);

    // normalization boundaries
    for (int i = 0; i < 4; i++) begin
      int boundary;
      boundary = (i == 0) ? 4095 : (i == 1) ? 4096 : (i == 2) ? 8191 : 8192;
      fill_random(boundary);
      record[$urandom_range(2047)] = (i % 2 == 0) ? boundary : -boundary;
      load_record(0, 0);
      run_case($sformatf("max_mag_%0d", boundary), 1);
    end

    // extreme exponent, one sum at -2^31
    fill_random(1 << 30);
    record[5] = 32'h8000_0000;
    load_record(32'h8000_0000, 1);
    run_case("max_mag_2e31", 1);

    // abort half-way, then a full transform
    fill_random(1 << 18);
    load_record(0, 0);
    -> copy_in;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500) @(negedge clk);
    abort = 1'b1;
    quiet = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    if (busy !== 1'b0) begin
      $error("busy still high after abort");
      errors++;
    end
    repeat (40) @(negedge clk);
    quiet = 1'b0;
    fill_random(1 << 18);
    load_record(0, 0);
    run_case("after_abort", 1);

    // back to back
    fill_random(5000);
    load_record(0, 0);
    run_case("back_to_back", 1);

    if (errors == 0) $display("PASS xta_transform BUTTERFLIES=%0d", BUTTERFLIES);
    else $display("FAIL xta_transform BUTTERFLIES=%0d errors %0d", BUTTERFLIES, errors);
    $finish;
  end

endmodule
