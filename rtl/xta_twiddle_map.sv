// Twiddle W(k) for k from 0 to 1024 from its table word by symmetry.
module xta_twiddle_map (
  input  logic [10:0]        k,
  input  logic [31:0]        word,
  output logic signed [15:0] wr,
  output logic signed [15:0] wi
);

  localparam logic signed [15:0] DIAGONAL = 16'sd23170;

  // W(k mod 512) is (near, -far)
  logic signed [15:0] near;
  logic signed [15:0] far;

  always_comb begin
    if (!k[8]) begin
      near = word[31:16];
      far  = word[15:0];
    end else if (k[7:0] == 8'd0) begin
      near = DIAGONAL;
      far  = DIAGONAL;
    end else begin
      near = word[15:0];
      far  = word[31:16];
    end
  end

  // Each step of 512 multiplies by -j
  always_comb begin
    case (k[10:9])
      2'd0: begin
        wr = near;
        wi = -far;
      end
      2'd1: begin
        wr = -far;
        wi = -near;
      end
      2'd2: begin
        wr = -near;
        wi = far;
      end
      default: begin
        wr = far;
        wi = near;
      end
    endcase
  end

endmodule
