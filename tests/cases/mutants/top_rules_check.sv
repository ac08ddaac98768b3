// Windows at every partition input of the top held to the rules that the release view and the read checks add.
module xta_top_rules_check (
  input logic       clk,
  input logic       rst_n,          // the port registers' reset
  input logic [3:0] arm,
  input logic [3:0] window
);

  logic [3:0] arm_past1;
  logic [3:0] arm_past2;
  logic [3:0] window_past1;
  logic [3:0] window_past2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_past1    <= '0;
      arm_past2    <= '0;
      window_past1 <= '0;
      window_past2 <= '0;
    end else begin
      arm_past1    <= arm;
      arm_past2    <= arm_past1;
      window_past1 <= window;
      window_past2 <= window_past1;
    end
  end

  // WINDOW RULES
  // ctl_arm has been high for the two cycles before a window, and neither
  // cycle held another window.
  always_comb begin
    assert ((window & ~(arm_past1 & arm_past2)) == '0);
    assert ((window & (window_past1 | window_past2)) == '0);
  end

endmodule

bind xta_top xta_top_rules_check u_rules_check (
  .clk    (core_clk),
  .rst_n  (core_rst_top_n),
  .arm    ({arm_q[3], arm_q[2], arm_q[1], arm_q[0]}),
  .window ({window_q[3], window_q[2], window_q[1], window_q[0]})
);
