// Transform ports as its banks see them, with write data counted only with a write.
module xta_transform_view (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             abort,
  input  logic [31:0]      max_mag,
  output logic [3:0]       a_en,
  output logic [3:0]       b_en,
  output logic [3:0]       a_we,
  output logic [3:0]       b_we,
  output logic [3:0][8:0]  a_addr,
  output logic [3:0][8:0]  b_addr,
  output logic [3:0][31:0] a_wdata,
  output logic [3:0][31:0] b_wdata,
  input  logic [3:0][31:0] a_rdata,
  input  logic [3:0][31:0] b_rdata,
  output logic             tw_en,
  output logic [7:0]       tw_addr,
  input  logic [31:0]      tw_rdata,
  output logic             busy,
  output logic [5:0]       exponent
);

  logic [3:0][8:0]  a_addr_pins;
  logic [3:0][8:0]  b_addr_pins;
  logic [3:0][31:0] a_wdata_pins;
  logic [3:0][31:0] b_wdata_pins;
  logic [7:0]       tw_addr_pins;

  xta_transform #(
    .BUTTERFLIES (1)
  ) u_transform (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .abort    (abort),
    .max_mag  (max_mag),
    .a_en     (a_en),
    .b_en     (b_en),
    .a_we     (a_we),
    .b_we     (b_we),
    .a_addr   (a_addr_pins),
    .b_addr   (b_addr_pins),
    .a_wdata  (a_wdata_pins),
    .b_wdata  (b_wdata_pins),
    .a_rdata  (a_rdata),
    .b_rdata  (b_rdata),
    .tw_en    (tw_en),
    .tw_addr  (tw_addr_pins),
    .tw_rdata (tw_rdata),
    .busy     (busy),
    .exponent (exponent)
  );

  // SEEN AT THE MACRO
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      a_addr[bank]  = a_en[bank] ? a_addr_pins[bank] : 9'd0;
      b_addr[bank]  = b_en[bank] ? b_addr_pins[bank] : 9'd0;
      a_wdata[bank] = (a_en[bank] & a_we[bank]) ? a_wdata_pins[bank] : 32'd0;
      b_wdata[bank] = (b_en[bank] & b_we[bank]) ? b_wdata_pins[bank] : 32'd0;
    end
  end

  assign tw_addr = tw_en ? tw_addr_pins : 8'd0;

endmodule
