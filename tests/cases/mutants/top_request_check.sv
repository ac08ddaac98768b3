// Windows at every partition input of the top at least 16 cycles after the partition's last bin request.
module xta_top_request_check (
  input logic       clk,
  input logic [3:0] channel_rst_n,
  input logic [3:0] window,
  input logic [3:0] bin_req,
  input logic [3:0] bin_valid
);

  logic [3:0] requested [10];  // bin_req of the last ten cycles
  logic [4:0] since_request [4];

  for (genvar i = 0; i < 4; i++) begin : g_channel
    always_ff @(posedge clk or negedge channel_rst_n[i]) begin
      if (!channel_rst_n[i]) begin
        since_request[i] <= '1;
        for (int k = 0; k < 10; k++) begin
          requested[k][i] <= 1'b0;
        end
      end else begin
        since_request[i] <= bin_req[i] ? 5'd1 : (since_request[i] == 5'd31) ? since_request[i] : since_request[i] + 5'd1;
        requested[0][i]  <= bin_req[i];
        for (int k = 1; k < 10; k++) begin
          requested[k][i] <= requested[k-1][i];
        end
      end
    end

    // BINS FROM THE PARTITIONS
    // A partition box returns a bin only ten cycles after its request, which
    // bin_valid_latency proves of the partition.
    always_comb begin
      assume (!bin_valid[i] || requested[9][i]);
    end

    // REQUEST RULE
    always_comb begin
      assert (!window[i] || since_request[i] >= 5'd16);
    end
  end

endmodule

bind xta_top xta_top_request_check u_request_check (
  .clk           (core_clk),
  .channel_rst_n (channel_rst_n),
  .window        ({window_q[3], window_q[2], window_q[1], window_q[0]}),
  .bin_req       ({bin_req_q[3], bin_req_q[2], bin_req_q[1], bin_req_q[0]}),
  .bin_valid     ({bin_valid[3], bin_valid[2], bin_valid[1], bin_valid[0]})
);
