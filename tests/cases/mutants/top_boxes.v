(* blackbox *)
module xta_channel (
  input         core_clk,
  input         core_rst_n,
  input         scan_en,
  input         scan_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input  [47:0] adc_data,
  input         cfg_valid,
  input         cfg_table,
  input  [7:0]  cfg_addr,
  input  [31:0] cfg_data,
  input         ctl_arm,
  input         ctl_window,
  input  [1:0]  ctl_lane,
  input         ctl_phase,
  input         ctl_first,
  input         ctl_last,
  input         ctl_transform,
  input         ctl_abort,
  output        ctl_busy,
  output [5:0]  ctl_exponent,
  input         bin_req,
  input  [10:0] bin_index,
  output        bin_valid,
  output [17:0] bin_re,
  output [17:0] bin_im
);
endmodule

(* blackbox *)
module xta_proof_fifo_box (
  input  [33:0] write_side,
  input  [2:0]  read_side,
  output [37:0] word
);
endmodule
