// One SRAM port and its read-data register as a mutant drives them, beside the original port.
module xta_shadow_port (
  input  logic        clk,           // the mutant's memory clock
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic        gold_clk,      // the original port and its memory clock
  input  logic        gold_men,
  input  logic        gold_wen,
  input  logic [8:0]  gold_addr,
  input  logic [31:0] gold_din,
  input  logic [31:0] gold_stored,
  input  logic        other_men,     // the original's other port of the same macro
  input  logic        other_wen,
  input  logic [8:0]  other_addr,
  input  logic [31:0] other_stored,
  output logic [31:0] dout,
  output logic        read_done,
  output logic [31:0] rdata
);

  logic [31:0] free_word;
  logic [8:0]  last_addr;    // last address of the original port, with its word
  logic [31:0] last_word;
  logic        last_valid;

  // KNOWN WORDS
  // The word of the original port's last access stays in the memory until a
  // write of the other port to that address.
  always_ff @(posedge gold_clk) begin
    if (gold_men) begin
      last_addr  <= gold_addr;
      last_word  <= gold_wen ? gold_din : gold_stored;
      last_valid <= 1'b1;
    end else if (other_men & other_wen & (other_addr == last_addr)) begin
      last_valid <= 1'b0;
    end
  end

  // A read that the original also makes at this address takes its word, and
  // so does a read of the original's last address. One that meets the other
  // port's read of its address takes that word. Any other read takes a word
  // that the proof leaves free, since the memory is not modelled.
  xta_proof_array u_free (
    .read  (men & ~wen),
    .write (1'b0),
    .addr  (addr),
    .data  (32'd0),
    .word  (free_word)
  );

  always_ff @(posedge clk) begin
    if (men & wen) begin
      dout <= din;
    end else if (men & gold_men & ~gold_wen & (addr == gold_addr)) begin
      dout <= gold_stored;
    end else if (men & last_valid & (addr == last_addr)) begin
      dout <= last_word;
    end else if (men & other_men & ~other_wen & (addr == other_addr)) begin
      dout <= other_stored;
    end else if (men) begin
      dout <= free_word;
    end
  end

  always_ff @(posedge clk) begin
    read_done <= men & ~wen;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= dout;
    end
  end

endmodule
