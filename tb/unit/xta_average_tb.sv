`timescale 1ns/1ps

module xta_average_tb;

  // Window starts 269 cycles apart, the closest that shots and triggers allow
  localparam int WINDOW_GAP = 267;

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
  logic        ctl_abort = 1'b0;
  logic        ctl_busy;
  logic [5:0]  ctl_exponent;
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
    .ctl_transform (1'b0),
    .ctl_abort     (ctl_abort),
    .ctl_busy      (ctl_busy),
    .ctl_exponent  (ctl_exponent),
    .bin_req       (1'b0),
    .bin_index     (11'd0),
    .bin_valid     (bin_valid),
    .bin_re        (bin_re),
    .bin_im        (bin_im)
  );

  always #4 core_clk = ~core_clk;

  // MODEL
  int          cycle = 0;
  int          errors = 0;
  logic [11:0] offset;
  logic [47:0] word_log [int];
  int          sums [2048];
  bit          written [2048];
  longint      expect_max;

  // Expected pin writes, keyed by cycle and bank
  bit          write_due [int][4];
  logic [8:0]  write_addr [int][4];
  logic [31:0] write_data [int][4];
  int          busy_from;
  int          busy_to;

  function automatic logic [1:0] bank_of(input int x);
    logic [10:0] p;
    p = 11'(x);
    return {p[0] ^ p[2] ^ p[4] ^ p[6] ^ p[8] ^ p[10], p[1] ^ p[3] ^ p[5] ^ p[7] ^ p[9]};
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Port values of each cycle are set just after its opening edge
  task automatic next_cycle();
    @(posedge core_clk);
    #1;
    if (!word_log.exists(cycle)) begin
      word_log[cycle] = {$urandom(), $urandom()};
    end
    adc_data = word_log[cycle];
  endtask

  task automatic run_window(input int lane, input bit phase, input bit first, input bit last,
                            input bit armed = 1'b1, input int abort_at = 0);
    int start;
    start = cycle;
    for (int i = 1; i <= 260; i++) begin
      word_log[start + i] = {$urandom(), $urandom()};
    end
    next_cycle();
    ctl_window = 1'b1;
    ctl_lane   = 2'(lane);
    ctl_phase  = phase;
    ctl_first  = first;
    ctl_last   = last;
    for (int j = 0; j < (armed ? 1024 : 0); j++) begin
      int          position;
      int          x;
      logic [11:0] raw;
      logic [12:0] d;
      position = lane + j;
      x = 2 * j + int'(phase);
      raw = word_log[start + position / 4][12 * (position % 4) +: 12];
      d = {1'b0, raw} - {1'b0, offset};
      if (first) begin
        sums[x] = int'($signed(d));
      end else begin
        sums[x] = sums[x] + int'($signed(d));
      end
      written[x] = 1'b1;
      write_due[start + 5 + j / 4][bank_of(x)]  = 1'b1;
      write_addr[start + 5 + j / 4][bank_of(x)] = 9'(x >> 2);
      write_data[start + 5 + j / 4][bank_of(x)] = 32'(sums[x]);
      if (last && (sums[x] < 0 ? -sums[x] : sums[x]) > expect_max) begin
        expect_max = sums[x] < 0 ? -sums[x] : sums[x];
      end
    end
    if (armed) begin
      busy_from = start + 3;
      busy_to   = start + 260;
    end
    next_cycle();
    ctl_window = 1'b0;
    if (abort_at > 0) begin
      // Writes reach the pins for two more cycles after the abort strobe
      repeat (abort_at - 2) next_cycle();
      ctl_abort = 1'b1;
      for (int c = cycle + 3; c <= start + 260; c++) write_due.delete(c);
      for (int x = 0; x < 2048; x++) begin
        if (x % 2 == int'(phase)) written[x] = 1'b0;
      end
      busy_to = cycle + 2;
      next_cycle();
      ctl_abort = 1'b0;
    end
    repeat (WINDOW_GAP) next_cycle();
  endtask

  // PIN MONITOR
  int pin_writes = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bit due;
        due = write_due.exists(cycle) && write_due[cycle][b];
        if (dut.bank_a_en[b] && dut.bank_b_en[b] && dut.bank_a_addr[b] == dut.bank_b_addr[b]) begin
          $display("ERROR: cycle %0d bank %0d: both ports on address %0d", cycle, b, dut.bank_a_addr[b]);
          errors++;
        end
        if (dut.next_b_en[b] && dut.next_b_we[b]) begin
          $display("ERROR: cycle %0d bank %0d: write on port B", cycle, b);
          errors++;
        end
        if (due) begin
          if (!(dut.bank_a_en[b] && dut.bank_a_we[b]) || dut.bank_a_addr[b] != write_addr[cycle][b]
              || dut.bank_a_wdata[b] != write_data[cycle][b]) begin
            $display("ERROR: cycle %0d bank %0d: expected write %h at %0d, pins en %b we %b addr %0d data %h",
                   cycle, b, write_data[cycle][b], write_addr[cycle][b], dut.bank_a_en[b],
                   dut.bank_a_we[b], dut.bank_a_addr[b], dut.bank_a_wdata[b]);
            errors++;
          end
          pin_writes++;
        end else if (dut.bank_a_en[b] && dut.bank_a_we[b]) begin
          $display("ERROR: cycle %0d bank %0d: unexpected write", cycle, b);
          errors++;
        end
      end
      if (ctl_busy != (cycle >= busy_from && cycle <= busy_to)) begin
        $display("ERROR: cycle %0d: ctl_busy %b", cycle, ctl_busy);
        errors++;
      end
    end
  end

  // Armed and idle, port B reads the phase 0 slots of cycle 0 and port A those of phase 1
  task automatic check_speculation();
    for (int x = 0; x < 8; x++) begin
      int b;
      b = bank_of(x);
      if (x % 2 == 0 && !(dut.bank_b_en[b] && dut.bank_b_addr[b] == 9'(x >> 2))) begin
        $display("ERROR: no speculative read of point %0d on port B", x);
        errors++;
      end
      if (x % 2 == 1 && !(dut.bank_a_en[b] && !dut.bank_a_we[b] && dut.bank_a_addr[b] == 9'(x >> 2))) begin
        $display("ERROR: no speculative read of point %0d on port A", x);
        errors++;
      end
    end
  endtask

  function automatic logic [31:0] bank_word(input int x);
    case (bank_of(x))
      2'd0: return dut.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[x >> 2];
      2'd1: return dut.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[x >> 2];
      2'd2: return dut.u_bank2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[x >> 2];
      default: return dut.u_bank3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[x >> 2];
    endcase
  endfunction

  task automatic check_banks(input string label);
    int checked;
    checked = 0;
    for (int x = 0; x < 2048; x++) begin
      if (written[x]) begin
        if (bank_word(x) != 32'(sums[x])) begin
          $display("ERROR: %s: point %0d holds %0d, expected %0d", label, x, $signed(bank_word(x)), sums[x]);
          errors++;
        end
        checked++;
      end
    end
    if (dut.u_average.max_mag != 32'(expect_max)) begin
      $display("ERROR: %s: max_mag %0d, expected %0d", label, dut.u_average.max_mag, expect_max);
      errors++;
    end
    $display("%s: %0d sums checked, max_mag %0d", label, checked, dut.u_average.max_mag);
  endtask

  // STIMULUS
  initial begin
    #1 core_rst_n = 1'b0;
    busy_from = -1;
    busy_to = -1;
    expect_max = 0;
    offset = 12'($urandom());
    repeat (5) next_cycle();
    core_rst_n = 1'b1;
    repeat (3) next_cycle();

    cfg_valid = 1'b1;
    cfg_data  = 32'(offset) | 32'hABCD_0000;
    next_cycle();
    cfg_valid = 1'b0;
    repeat (3) next_cycle();

    // A strobe while disarmed is ignored
    run_window(1, 1'b0, 1'b1, 1'b1, 1'b0);

    ctl_arm = 1'b1;
    repeat (20) next_cycle();
    check_speculation();

    // Three shots per phase over every lane
    run_window(0, 1'b0, 1'b1, 1'b0);
    check_speculation();
    run_window(3, 1'b0, 1'b0, 1'b0);
    run_window(1, 1'b0, 1'b0, 1'b1);
    run_window(2, 1'b1, 1'b1, 1'b0);
    run_window(1, 1'b1, 1'b0, 1'b0);
    run_window(3, 1'b1, 1'b0, 1'b1);
    check_banks("six shots");

    // Rearming clears the largest magnitude
    ctl_arm = 1'b0;
    repeat (10) next_cycle();
    ctl_arm = 1'b1;
    expect_max = 0;
    repeat (10) next_cycle();
    if (dut.u_average.max_mag != 0) begin
      $display("ERROR: max_mag not cleared when armed");
      errors++;
    end
    run_window(2, 1'b0, 1'b1, 1'b1);
    run_window(0, 1'b1, 1'b1, 1'b0);
    run_window(0, 1'b1, 1'b0, 1'b1);
    check_banks("second measurement");

    // An aborted window stops writing, and the next first shot rewrites its points
    run_window(3, 1'b1, 1'b0, 1'b0, 1'b1, 120);
    run_window(1, 1'b1, 1'b1, 1'b1);
    check_banks("after abort");

    if (pin_writes != 10 * 1024 + 4 * 118) begin
      $display("ERROR: %0d pin writes seen, expected %0d", pin_writes, 10 * 1024 + 4 * 118);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
