// Twiddle table word that holds W(k), which depends on k mod 512 only.
module xta_twiddle_address (
  input  logic [8:0] k,
  output logic [7:0] addr
);

  // Octant 257 to 511 reads word 512 - k, so 256 - k[7:0] modulo 256.
  assign addr = k[8] ? 8'd0 - k[7:0] : k[7:0];

endmodule
