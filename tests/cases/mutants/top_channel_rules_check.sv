// Every partition input of the top held against the input rules of the read checks.
module xta_top_channel_rules_check (
  input logic       clk,
  input logic [3:0] channel_rst_n,
  input logic [3:0] cfg_valid,
  input logic [3:0] arm,
  input logic [3:0] window,
  input logic [3:0] transform,
  input logic [3:0] abort,
  input logic [3:0] busy,
  input logic [3:0] bin_req
);

  // ctl_busy comes from a partition box and is free in every cycle
  for (genvar i = 0; i < 4; i++) begin : g_channel
    xta_channel_rules u_rules (
      .clk           (clk),
      .rst_n         (channel_rst_n[i]),
      .cfg_valid     (cfg_valid[i]),
      .ctl_arm       (arm[i]),
      .ctl_window    (window[i]),
      .ctl_transform (transform[i]),
      .ctl_abort     (abort[i]),
      .ctl_busy      (busy[i]),
      .bin_req       (bin_req[i])
    );
  end

endmodule

bind xta_top xta_top_channel_rules_check u_channel_rules_check (
  .clk           (core_clk),
  .channel_rst_n (channel_rst_n),
  .cfg_valid     ({cfg_valid_q[3], cfg_valid_q[2], cfg_valid_q[1], cfg_valid_q[0]}),
  .arm           ({arm_q[3], arm_q[2], arm_q[1], arm_q[0]}),
  .window        ({window_q[3], window_q[2], window_q[1], window_q[0]}),
  .transform     ({transform_q[3], transform_q[2], transform_q[1], transform_q[0]}),
  .abort         ({abort_q[3], abort_q[2], abort_q[1], abort_q[0]}),
  .busy          ({busy[3], busy[2], busy[1], busy[0]}),
  .bin_req       ({bin_req_q[3], bin_req_q[2], bin_req_q[1], bin_req_q[0]})
);
