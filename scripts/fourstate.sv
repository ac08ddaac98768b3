`timescale 1ns/1ps

module fourstate;
  localparam real CORE_PERIOD  = 7.8125;
  localparam real FAB_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 20;     // fab cycles, over the 16 that each reset needs
  localparam int  WATCH_CYCLES = 1500;   // fab cycles watched after reset

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_valid = 1'b0;
  wire         cmd_ready;
  wire  [31:0] res_data;
  wire         res_valid;
  wire  [3:0]  pulse_fire;
  wire         pulse_phase;
  wire  [19:0] scan_out;

  // DESIGN
  xta_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .adc_pair0   (48'd0),
    .adc_pair1   (48'd0),
    .adc_pair2   (48'd0),
    .adc_pair3   (48'd0),
    .pulse_fire  (pulse_fire),
    .pulse_phase (pulse_phase),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.7;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // WATCH
  // Outputs are read at the falling edge of their own clock, half a cycle
  // away from any change.
  bit      watching = 1'b0;
  int      unknown [string];
  realtime first [string];
  string   value [string];
  int      result_words = 0;

  function automatic void look(input string name, input logic [31:0] word, input int width);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first[name] = 0.0;
    end
    if ($isunknown(word)) begin
      if (unknown[name] == 0) begin
        first[name] = $realtime;
        value[name] = $sformatf("%b", word);
        value[name] = value[name].substr(32 - width, 31);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge core_clk)
    if (watching) begin
      look("pulse_fire", 32'(pulse_fire), 4);
      look("pulse_phase", 32'(pulse_phase), 1);
      look("scan_out", 32'(scan_out), 20);
    end

  always @(negedge fab_clk)
    if (watching) begin
      look("cmd_ready", 32'(cmd_ready), 1);
      look("res_valid", 32'(res_valid), 1);
      if (res_valid === 1'b1) begin
        result_words++;
        look("res_data", res_data, 32);
      end
    end

  // COMMANDS
  task automatic send(input logic [31:0] word);
    @(negedge fab_clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    do
      @(posedge fab_clk);
    while (cmd_ready !== 1'b1);
    @(negedge fab_clk);
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
  endtask

  initial begin
    int failed;

    repeat (RESET_CYCLES) @(posedge fab_clk);
    #3.1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    watching = 1'b1;
    $display("reset released at %0d ps", longint'($realtime * 1000.0));

    // A status request, then a command of unknown type, so that both reply
    // registers drive the result stream.
    fork
      begin
        send(32'h6000_0000);
        send(32'hf000_0000);
      end
      repeat (WATCH_CYCLES / 2) @(posedge fab_clk);
    join_any
    disable fork;
    repeat (WATCH_CYCLES / 2) @(posedge fab_clk);

    failed = 0;
    foreach (unknown[name])
      if (unknown[name] == 0)
        $display("PASS  %s", name);
      else begin
        failed++;
        $display("FAIL  %s unknown from %0.1f ns (%s), %0d samples", name, first[name], value[name], unknown[name]);
      end
    if (!unknown.exists("res_data")) begin
      failed++;
      $display("FAIL  res_data never read, res_valid stayed low");
    end else
      $display("      %0d result words read", result_words);
    if (failed == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
