`timescale 1ns/1ps

module xta_channel_check_tb;

  localparam int FAULTS = 18;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cfg_valid = 1'b0;
  logic        cfg_table = 1'b0;
  logic        ctl_arm = 1'b0;
  logic        ctl_window = 1'b0;
  logic        ctl_phase = 1'b0;
  logic        ctl_first = 1'b0;
  logic        ctl_last = 1'b0;
  logic        ctl_transform = 1'b0;
  logic        ctl_abort = 1'b0;
  logic        ctl_busy = 1'b0;
  logic        bin_req = 1'b0;
  logic [10:0] bin_index = '0;
  logic        bin_valid = 1'b0;
  int          violations;

  xta_channel_check u_check (
    .core_clk      (core_clk),
    .channel       (2'd0),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_table     (cfg_table),
    .ctl_arm       (ctl_arm),
    .ctl_window    (ctl_window),
    .ctl_phase     (ctl_phase),
    .ctl_first     (ctl_first),
    .ctl_last      (ctl_last),
    .ctl_transform (ctl_transform),
    .ctl_abort     (ctl_abort),
    .ctl_busy      (ctl_busy),
    .bin_req       (bin_req),
    .bin_index     (bin_index),
    .bin_valid     (bin_valid),
    .violations    (violations)
  );

  always #4 core_clk = ~core_clk;

  // SEQUENCE
  // One measurement as the top drives it, with one rule broken by each fault:
  // a table write, two windows 268 cycles apart, the transform and a run of
  // 1,025 bin requests. Fault 0 breaks nothing.
  localparam int CONFIG_AT    = 10;
  localparam int ARM_AT       = 20;
  localparam int WINDOW_AT    = 30;
  localparam int SPACING      = 268;
  localparam int BUSY_CYCLES  = 260;
  localparam int TRANSFORM_AT = 600;
  localparam int XFORM_CYCLES = 100;
  localparam int READ_AT      = 720;
  localparam int END_AT       = READ_AT + 1025 + 30;

  task automatic drive(input int fault, input int cycle);
    int second;
    int transform_at;
    int read_at;
    int valid_lag;
    second = WINDOW_AT + SPACING - ((fault == 4) ? 1 : 0);
    transform_at = (fault == 6) ? second + BUSY_CYCLES + 3 : TRANSFORM_AT;
    read_at = (fault == 8) ? transform_at + 5 : READ_AT;
    valid_lag = (fault == 11) ? 9 : 10;

    cfg_valid = (cycle == CONFIG_AT) || (fault == 2 && cycle == 100) || (fault == 1 && cycle == 1)
                || (fault == 15 && cycle == transform_at + 11);
    cfg_table = 1'b1;
    ctl_arm = (cycle >= ((fault == 3) ? WINDOW_AT + 1 : ARM_AT) && cycle <= transform_at)
              && !(fault == 12 && cycle >= 400) || (fault == 16 && cycle == read_at + 100);
    ctl_window = (cycle == WINDOW_AT) || (cycle == second) || (fault == 13 && cycle == WINDOW_AT + 1);
    ctl_phase = (cycle >= second);
    ctl_first = !(fault == 5 && cycle == second);
    ctl_last = !(fault == 17 && cycle == second);
    ctl_transform = (cycle == transform_at);
    ctl_abort = (fault == 15 && cycle == transform_at + 10);
    ctl_busy = ((cycle >= WINDOW_AT + 2 && cycle < WINDOW_AT + 2 + BUSY_CYCLES && fault != 14)
                || (cycle >= second + 2 && cycle < second + 2 + BUSY_CYCLES)
                || (cycle >= transform_at + 2 && cycle < transform_at + 2 + XFORM_CYCLES))
               && !(fault == 8 && cycle > transform_at + 3);
    bin_req = (cycle >= read_at && cycle <= read_at + 1024 && !(fault == 10 && cycle > read_at + 500)
               && fault != 15)
              || (fault == 7 && cycle == transform_at - 2);
    bin_index = 11'(cycle - read_at + ((fault == 9 && cycle > read_at + 300) ? 1 : 0));
    if (fault == 7 && cycle == transform_at - 2)
      bin_index = '0;
    bin_valid = (cycle - valid_lag >= read_at && cycle - valid_lag <= read_at + 1024
                 && !(fault == 10 && cycle - valid_lag > read_at + 500) && fault != 15)
                || (fault == 7 && cycle - valid_lag == transform_at - 2);
  endtask

  task automatic run_fault(input int fault, output int count);
    int first_count;
    first_count = violations;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    for (int cycle = 0; cycle < END_AT; cycle++) begin
      if (cycle == 4)
        core_rst_n = 1'b1;
      drive(fault, cycle);
      if (fault != 1 && cycle < 4) begin
        cfg_valid = 1'b0;
      end
      @(posedge core_clk);
      #1;
    end
    count = violations - first_count;
  endtask

  // MAIN
  initial begin
    int count;
    int failed;
    string names [FAULTS];
    names = '{"none", "strobe in reset", "write while averaging", "window before the arm",
              "windows 267 apart", "no ctl_first on a phase", "transform after 1 quiet cycle",
              "bin request in averaging", "bin request in the transform", "bin run skips a bin",
              "bin run cut without ABORT", "bin_valid after 9 cycles", "arm lost in averaging",
              "window for two cycles", "no ctl_busy after a window", "table write after ABORT while busy",
              "arm during the readout", "no ctl_last on phase 1"};
    failed = 0;
    for (int fault = 0; fault < FAULTS; fault++) begin
      run_fault(fault, count);
      $display("fault %0d (%s): %0d violations", fault, names[fault], count);
      if ((fault == 0) != (count == 0)) begin
        failed++;
        $display("  expected %s", (fault == 0) ? "none" : "at least one");
      end
    end
    if (failed == 0)
      $display("CHECKER PASS");
    else
      $display("CHECKER FAIL: %0d faults misjudged", failed);
    $finish;
  end

endmodule
