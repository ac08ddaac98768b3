// Release view driven by a clock that toggles at every step of the induction.
module xta_release_clocked (
  input  logic        core_rst_n,
  input  logic [47:0] adc_data,
  input  logic        cfg_valid,
  input  logic        cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        ctl_arm,
  input  logic        ctl_window,
  input  logic [1:0]  ctl_lane,
  input  logic        ctl_phase,
  input  logic        ctl_first,
  input  logic        ctl_last,
  input  logic        ctl_transform,
  input  logic        ctl_abort,
  output logic        busy_q,
  output logic [5:0]  exponent_q,
  input  logic        bin_req,
  input  logic [10:0] bin_index,
  output logic        bin_valid_q,
  output logic [17:0] bin_re_q,
  output logic [17:0] bin_im_q
);

  logic core_clk;

  xta_proof_clock u_clock (
    .clk (core_clk)
  );

  xta_release_view u_view (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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
    .busy_q        (busy_q),
    .exponent_q    (exponent_q),
    .bin_req       (bin_req),
    .bin_index     (bin_index),
    .bin_valid_q   (bin_valid_q),
    .bin_re_q      (bin_re_q),
    .bin_im_q      (bin_im_q)
  );

endmodule
