// Top level with scan held off, as the proofs of its partition inputs read it.
module xta_top_view (
  input  logic [47:0] adc_pair0,
  input  logic [47:0] adc_pair1,
  input  logic [47:0] adc_pair2,
  input  logic [47:0] adc_pair3,
  output logic [3:0]  pulse_fire,
  output logic        pulse_phase,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n
);

  logic [19:0] scan_out;

  xta_top u_top (
    .adc_pair0   (adc_pair0),
    .adc_pair1   (adc_pair1),
    .adc_pair2   (adc_pair2),
    .adc_pair3   (adc_pair3),
    .pulse_fire  (pulse_fire),
    .pulse_phase (pulse_phase),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

endmodule
