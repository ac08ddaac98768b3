(* blackbox *)
module xta_proof_array (
  input         read,
  input         write,
  input  [8:0]  addr,
  input  [31:0] data,
  output [31:0] word
);
endmodule

(* blackbox *)
module xta_proof_clock (
  output clk
);
endmodule
