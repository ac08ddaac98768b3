`timescale 1ns/1ps

module check_scan;
`ifdef SCAN_PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 20;
`endif
  localparam real PERIOD = 40.0;    // shift clock

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0 and resets inactive, so that only the
  // scan path decides what the flops take.
`ifdef SCAN_PARTITION
  xta_channel dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adc_data      (48'd0),
    .cfg_valid     (1'b0),
    .cfg_table     (1'b0),
    .cfg_addr      (8'd0),
    .cfg_data      (32'd0),
    .ctl_arm       (1'b0),
    .ctl_window    (1'b0),
    .ctl_lane      (2'd0),
    .ctl_phase     (1'b0),
    .ctl_first     (1'b0),
    .ctl_last      (1'b0),
    .ctl_transform (1'b0),
    .ctl_abort     (1'b0),
    .ctl_busy      (),
    .ctl_exponent  (),
    .bin_req       (1'b0),
    .bin_index     (11'd0),
    .bin_valid     (),
    .bin_re        (),
    .bin_im        ()
  );
`else
  xta_top dut (
    .core_clk    (shift_clk),
    .core_rst_n  (1'b1),
    .fab_clk     (shift_clk),
    .fab_rst_n   (1'b1),
    .adc_pair0   (48'd0),
    .adc_pair1   (48'd0),
    .adc_pair2   (48'd0),
    .adc_pair3   (48'd0),
    .pulse_fire  (),
    .pulse_phase (),
    .cmd_data    (32'd0),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .res_data    (),
    .res_valid   (),
    .res_ready   (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  always #(PERIOD / 2.0) shift_clk = ~shift_clk;

  // PATTERN
  // Every chain gets its own pseudo-random sequence, so that crossed chains
  // and a chain one flop short or long both show as mismatches.
  function automatic logic next_bit(inout logic [30:0] state);
    state = {state[29:0], state[30] ^ state[27]};
    return state[0];
  endfunction

  int   length [CHAINS];
  int   pattern = 256;
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    logic [30:0] state [CHAINS];
    int          cycles;
    int          failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d", chain);
      state[chain] = 31'h2d5a_1c37 ^ (31'(chain + 1) * 31'h0001_9e37);
    end
    void'($value$plusargs("pattern=%d", pattern));
    cycles = pattern;
    foreach (length[chain])
      if (length[chain] + pattern > cycles)
        cycles = length[chain] + pattern;

    // SHIFT
    // The output is read at the falling edge, before the next input bit is
    // applied, so read j holds the bit applied length shifts earlier.
    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(next_bit(state[chain]));
        scan_in[chain] = sent[chain][shift];
      end
    end

    // COMPARE
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      int found;
      wrong = 0;
      first = -1;
      found = -1;
      for (int shift = length[chain]; shift < length[chain] + pattern; shift++)
        if (seen[chain][shift] !== sent[chain][shift - length[chain]]) begin
          wrong++;
          if (first < 0)
            first = shift;
        end
      if (wrong == 0) begin
        $display("PASS  chain %0d: pattern out after %0d shifts", chain, length[chain]);
        continue;
      end
      failed++;
      for (int delay = 0; delay + pattern <= cycles && found < 0; delay++) begin
        found = delay;
        for (int shift = delay; shift < delay + pattern; shift++)
          if (seen[chain][shift] !== sent[chain][shift - delay]) begin
            found = -1;
            break;
          end
      end
      $display("FAIL  chain %0d: %0d of %0d bits wrong after %0d shifts, first at shift %0d (out %b, in %b), %s",
               chain, wrong, pattern, length[chain], first, seen[chain][first],
               sent[chain][first - length[chain]],
               found >= 0 ? $sformatf("pattern out after %0d shifts", found) : "pattern never out");
    end
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
