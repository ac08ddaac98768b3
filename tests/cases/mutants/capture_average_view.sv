// Capture front end and averaging engine wired as in the partition, on their one clock.
module xta_capture_average_view (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [47:0]           adc_word,
  input  logic                  arm,
  input  logic                  clear,
  input  logic                  abort,
  input  logic                  window_start,
  input  logic [1:0]            window_lane,
  input  logic                  window_phase,
  input  logic                  window_first,
  input  logic                  window_last,
  input  logic [11:0]           offset,
  output logic [3:0]            a_en,
  output logic [3:0]            a_we,
  output logic [3:0][8:0]       a_addr,
  output logic [3:0][31:0]      a_wdata,
  input  logic [3:0][31:0]      a_rdata,
  output logic [3:0]            b_en,
  output logic [3:0]            b_we,
  output logic [3:0][8:0]       b_addr,
  output logic [3:0][31:0]      b_wdata,
  input  logic [3:0][31:0]      b_rdata,
  output logic [31:0]           max_mag,
  output logic                  busy,
  output logic                  active
);

  logic             sample_valid;
  logic [7:0]       sample_cycle;
  logic             sample_phase;
  logic             sample_first;
  logic             sample_last;
  logic [3:0][12:0] sample_data;

  xta_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_word     (adc_word),
    .window_start (window_start),
    .window_lane  (window_lane),
    .window_phase (window_phase),
    .window_first (window_first),
    .window_last  (window_last),
    .abort        (abort),
    .offset       (offset),
    .sample_valid (sample_valid),
    .sample_cycle (sample_cycle),
    .sample_phase (sample_phase),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data)
  );

  xta_average u_average (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .clear        (clear),
    .abort        (abort),
    .window_start (window_start),
    .window_phase (window_phase),
    .sample_valid (sample_valid),
    .sample_cycle (sample_cycle),
    .sample_phase (sample_phase),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data),
    .a_en         (a_en),
    .a_we         (a_we),
    .a_addr       (a_addr),
    .a_wdata      (a_wdata),
    .a_rdata      (a_rdata),
    .b_en         (b_en),
    .b_we         (b_we),
    .b_addr       (b_addr),
    .b_wdata      (b_wdata),
    .b_rdata      (b_rdata),
    .max_mag      (max_mag),
    .busy         (busy),
    .active       (active)
  );

endmodule
