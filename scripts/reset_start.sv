`timescale 1ns/1ps

package reset_start_pkg;
  event check;
  int registers = 0;      // flops seen at the check
  int held = 0;           // of those, with their clear asserted
  int kept = 0;           // of those, still away from zero
  int gates = 0;
  int gates_closed = 0;   // gates of synthesis that pass no edge in reset
endpackage

// Bound into every flop cell of the netlists.
module reset_start_flop (
  input logic Q,
  input logic RESET_B
);
  always @(reset_start_pkg::check) begin
    reset_start_pkg::registers++;
    if (RESET_B === 1'b0) begin
      reset_start_pkg::held++;
      if (Q !== 1'b0) begin
        reset_start_pkg::kept++;
        $display("KEPT  %m");
      end
    end
  end
endmodule

// Bound into every clock gate. A gate of the RTL is named u_cell.
module reset_start_gate (
  input logic GATE,
  input logic SCE
);
  string name;
  bit    own;

  always @(reset_start_pkg::check) begin
    reset_start_pkg::gates++;
    name = $sformatf("%m");
    own = 1'b0;
    for (int i = 0; i + 7 <= name.len(); i++)
      if (name.substr(i, i + 6) == "u_cell.")
        own = 1'b1;
    if (!own && (GATE | SCE) !== 1'b1) begin
      reset_start_pkg::gates_closed++;
      $display("CLOSED  %s enable %b test enable %b", name, GATE, SCE);
    end
  end
endmodule

bind sg13g2_dfrbpq_1 reset_start_flop u_reset_start (.Q(Q), .RESET_B(RESET_B));
bind sg13g2_dfrbpq_2 reset_start_flop u_reset_start (.Q(Q), .RESET_B(RESET_B));
bind sg13g2_sdfrbpq_1 reset_start_flop u_reset_start (.Q(Q), .RESET_B(RESET_B));
bind sg13g2_sdfrbpq_2 reset_start_flop u_reset_start (.Q(Q), .RESET_B(RESET_B));
bind sg13g2_slgcp_1 reset_start_gate u_reset_start (.GATE(GATE), .SCE(SCE));

module reset_start;
  localparam real CORE_PERIOD  = 7.8125;
  localparam real FAB_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 20;     // fab cycles, over the 16 that each reset needs

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  wire  [3:0]  pulse_fire;
  wire         pulse_phase;
  wire         cmd_ready;
  wire  [31:0] res_data;
  wire         res_valid;
  wire  [19:0] scan_out;

  // DESIGN
  // Both resets are low from time zero and never see a falling edge.
  xta_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b0),
    .fab_clk     (fab_clk),
    .fab_rst_n   (1'b0),
    .adc_pair0   (48'd0),
    .adc_pair1   (48'd0),
    .adc_pair2   (48'd0),
    .adc_pair3   (48'd0),
    .pulse_fire  (pulse_fire),
    .pulse_phase (pulse_phase),
    .cmd_data    (32'd0),
    .cmd_valid   (1'b0),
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

  // CHECK
  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    #3.1;
    -> reset_start_pkg::check;
    #0.1;
    $display("registers %0d", reset_start_pkg::registers);
    $display("held in reset %0d", reset_start_pkg::held);
    $display("kept their start %0d", reset_start_pkg::kept);
    $display("clock gates %0d, of synthesis closed in reset %0d", reset_start_pkg::gates,
             reset_start_pkg::gates_closed);
    if (reset_start_pkg::held == 0)
      $display("RESET START FAIL: no register held in reset");
    else if (reset_start_pkg::kept != 0)
      $display("RESET START FAIL");
    else
      $display("RESET START PASS");
    $finish;
  end

endmodule
