// Channel partition: averaging, transform and readout of one pair.
module xta_channel #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [47:0] adc_data,
  input  logic        cfg_valid,
  input  logic        cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        ctl_arm,
  input  logic        ctl_window,
  input  logic [1:0]  ctl_lane,
  input  logic        ctl_phase,
  input  logic        ctl_first,
  input  logic        ctl_last,
  input  logic        ctl_transform,
  input  logic        ctl_abort,
  output logic        ctl_busy,
  output logic [5:0]  ctl_exponent,
  input  logic        bin_req,
  input  logic [10:0] bin_index,
  output logic        bin_valid,
  output logic [17:0] bin_re,
  output logic [17:0] bin_im
);

  // Readout request to its output register, in cycles
  localparam int READOUT_LATENCY = 8;

  logic capture_clk;
  logic transform_clk;
  logic readout_clk;
  logic memory_clk;
  logic config_clk;
  logic bin_clk;

  // Port registers
  logic [47:0] adc_word;
  logic        cfg_valid_q;
  logic        cfg_table_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        arm_q;
  logic        window_q;
  logic [1:0]  lane_q;
  logic        phase_q;
  logic        first_q;
  logic        last_q;
  logic        transform_q;
  logic        abort_q;
  logic        bin_req_q;
  logic [10:0] bin_index_q;

  // Control
  logic [11:0] offset;
  logic        window_start;
  logic        arm_rise;
  logic        transform_start;
  logic        owner_average;
  logic        owner_transform;
  logic        owner_readout;
  logic        table_write;
  logic        capture_enable;
  logic        transform_enable;
  logic        readout_enable;

  // Capture to averaging
  logic             sample_valid;
  logic [7:0]       sample_cycle;
  logic             sample_phase;
  logic             sample_first;
  logic             sample_last;
  logic [3:0][12:0] sample_data;

  logic [31:0] max_mag;
  logic        average_busy;
  logic        average_active;
  logic        transform_busy;
  logic [5:0]  transform_exponent;

  // Bank requests by owner
  logic [3:0]       avg_a_en;
  logic [3:0]       avg_b_en;
  logic [3:0]       xfm_a_en;
  logic [3:0]       xfm_b_en;
  logic [3:0]       rdo_a_en;
  logic [3:0]       rdo_b_en;
  logic [3:0]       avg_a_we;
  logic [3:0]       avg_b_we;
  logic [3:0]       xfm_a_we;
  logic [3:0]       xfm_b_we;
  logic [3:0]       rdo_a_we;
  logic [3:0]       rdo_b_we;
  logic [3:0][8:0]  avg_a_addr;
  logic [3:0][8:0]  avg_b_addr;
  logic [3:0][8:0]  xfm_a_addr;
  logic [3:0][8:0]  xfm_b_addr;
  logic [3:0][8:0]  rdo_a_addr;
  logic [3:0][8:0]  rdo_b_addr;
  logic [3:0][31:0] avg_a_wdata;
  logic [3:0][31:0] avg_b_wdata;
  logic [3:0][31:0] xfm_a_wdata;
  logic [3:0][31:0] xfm_b_wdata;
  logic [3:0][31:0] rdo_a_wdata;
  logic [3:0][31:0] rdo_b_wdata;

  logic       xfm_tw_en;
  logic [7:0] xfm_tw_addr;
  logic       rdo_tw_en;
  logic [7:0] rdo_tw_addr;

  // Crossbar selection and bank pins
  logic [3:0]       next_a_en;
  logic [3:0]       next_b_en;
  logic [3:0]       next_a_we;
  logic [3:0]       next_b_we;
  logic [3:0][8:0]  next_a_addr;
  logic [3:0][8:0]  next_b_addr;
  logic [3:0][31:0] next_a_wdata;
  logic [3:0]       bank_a_en;
  logic [3:0]       bank_b_en;
  logic [3:0]       bank_a_we;
  logic [3:0][8:0]  bank_a_addr;
  logic [3:0][8:0]  bank_b_addr;
  logic [3:0][31:0] bank_a_wdata;
  logic [3:0][31:0] bank_a_rdata;
  logic [3:0][31:0] bank_b_rdata;

  logic        next_tw_en;
  logic        next_tw_we;
  logic [7:0]  next_tw_addr;
  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  logic        readout_valid;
  logic [17:0] readout_re;
  logic [17:0] readout_im;

  logic [3:0]  bank_read_due;
  logic        table_read_due;
  logic        memory_enable;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // PORT INPUT REGISTERS
  // The sample word is taken on the capture clock, so an idle channel does not clock it
  always_ff @(posedge capture_clk) begin
    adc_word <= adc_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      arm_q       <= 1'b0;
      window_q    <= 1'b0;
      lane_q      <= '0;
      phase_q     <= 1'b0;
      first_q     <= 1'b0;
      last_q      <= 1'b0;
      transform_q <= 1'b0;
      abort_q     <= 1'b0;
      bin_req_q   <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      arm_q       <= ctl_arm;
      window_q    <= ctl_window;
      lane_q      <= ctl_lane;
      phase_q     <= ctl_phase;
      first_q     <= ctl_first;
      last_q      <= ctl_last;
      transform_q <= ctl_transform;
      abort_q     <= ctl_abort;
      bin_req_q   <= bin_req;
    end
  end

  // Configuration and bin-index words load only with their strobe
  xta_clock_gate u_gate_config (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (cfg_valid),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  xta_clock_gate u_gate_bin (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (bin_req),
    .scan_en (scan_en),
    .gclk    (bin_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_table_q <= cfg_table;
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data;
  end

  always_ff @(posedge bin_clk) begin
    bin_index_q <= bin_index;
  end

  // CONTROL
  xta_channel_ctrl #(
    .READOUT_CYCLES (READOUT_LATENCY + 1)
  ) u_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cfg_valid          (cfg_valid_q),
    .cfg_table          (cfg_table_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_data           (cfg_data_q[11:0]),
    .arm                (arm_q),
    .window             (window_q),
    .transform          (transform_q),
    .abort              (abort_q),
    .bin_req            (bin_req_q),
    .average_busy       (average_busy),
    .average_active     (average_active),
    .transform_busy     (transform_busy),
    .transform_exponent (transform_exponent),
    .offset             (offset),
    .window_start       (window_start),
    .arm_rise           (arm_rise),
    .transform_start    (transform_start),
    .owner_transform    (owner_transform),
    .owner_readout      (owner_readout),
    .table_write        (table_write),
    .capture_enable     (capture_enable),
    .transform_enable   (transform_enable),
    .readout_enable     (readout_enable),
    .busy               (ctl_busy),
    .exponent           (ctl_exponent)
  );

  // UNIT CLOCKS
  xta_clock_gate u_gate_capture (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  xta_clock_gate u_gate_transform (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (transform_enable),
    .scan_en (scan_en),
    .gclk    (transform_clk)
  );

  xta_clock_gate u_gate_readout (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (readout_enable),
    .scan_en (scan_en),
    .gclk    (readout_clk)
  );

  // CAPTURE AND AVERAGING
  xta_capture u_capture (
    .clk          (capture_clk),
    .rst_n        (core_rst_n),
    .adc_word     (adc_word),
    .window_start (window_start),
    .window_lane  (lane_q),
    .window_phase (phase_q),
    .window_first (first_q),
    .window_last  (last_q),
    .abort        (abort_q),
    .offset       (offset),
    .sample_valid (sample_valid),
    .sample_cycle (sample_cycle),
    .sample_phase (sample_phase),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data)
  );

  xta_average u_average (
    .clk          (capture_clk),
    .rst_n        (core_rst_n),
    .arm          (arm_q),
    .clear        (arm_rise),
    .abort        (abort_q),
    .window_start (window_start),
    .window_phase (phase_q),
    .sample_valid (sample_valid),
    .sample_cycle (sample_cycle),
    .sample_phase (sample_phase),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .sample_data  (sample_data),
    .a_en         (avg_a_en),
    .a_we         (avg_a_we),
    .a_addr       (avg_a_addr),
    .a_wdata      (avg_a_wdata),
    .a_rdata      (bank_a_rdata),
    .b_en         (avg_b_en),
    .b_we         (avg_b_we),
    .b_addr       (avg_b_addr),
    .b_wdata      (avg_b_wdata),
    .b_rdata      (bank_b_rdata),
    .max_mag      (max_mag),
    .busy         (average_busy),
    .active       (average_active)
  );

  // TRANSFORM
  xta_transform #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_transform (
    .clk      (transform_clk),
    .rst_n    (core_rst_n),
    .start    (transform_start),
    .abort    (abort_q),
    .max_mag  (max_mag),
    .a_en     (xfm_a_en),
    .a_we     (xfm_a_we),
    .a_addr   (xfm_a_addr),
    .a_wdata  (xfm_a_wdata),
    .a_rdata  (bank_a_rdata),
    .b_en     (xfm_b_en),
    .b_we     (xfm_b_we),
    .b_addr   (xfm_b_addr),
    .b_wdata  (xfm_b_wdata),
    .b_rdata  (bank_b_rdata),
    .tw_en    (xfm_tw_en),
    .tw_addr  (xfm_tw_addr),
    .tw_rdata (table_rdata),
    .busy     (transform_busy),
    .exponent (transform_exponent)
  );

  // READOUT
  xta_readout u_readout (
    .clk       (readout_clk),
    .rst_n     (core_rst_n),
    .bin_req   (bin_req_q),
    .bin_index (bin_index_q),
    .a_en      (rdo_a_en),
    .a_we      (rdo_a_we),
    .a_addr    (rdo_a_addr),
    .a_wdata   (rdo_a_wdata),
    .a_rdata   (bank_a_rdata),
    .b_en      (rdo_b_en),
    .b_we      (rdo_b_we),
    .b_addr    (rdo_b_addr),
    .b_wdata   (rdo_b_wdata),
    .b_rdata   (bank_b_rdata),
    .tw_en     (rdo_tw_en),
    .tw_addr   (rdo_tw_addr),
    .tw_rdata  (table_rdata),
    .bin_valid (readout_valid),
    .bin_re    (readout_re),
    .bin_im    (readout_im)
  );

  // BANK CROSSBAR
  assign owner_average = ~owner_transform & ~owner_readout;

  // The averaging add runs into this mux, so it takes the first arm
  always_comb begin
    if (owner_average) begin
      next_a_en    = avg_a_en;
      next_a_we    = avg_a_we;
      next_a_addr  = avg_a_addr;
      next_a_wdata = avg_a_wdata;
      next_b_en    = avg_b_en;
      next_b_we    = avg_b_we;
      next_b_addr  = avg_b_addr;
    end else if (owner_transform) begin
      next_a_en    = xfm_a_en;
      next_a_we    = xfm_a_we;
      next_a_addr  = xfm_a_addr;
      next_a_wdata = xfm_a_wdata;
      next_b_en    = xfm_b_en;
      next_b_we    = xfm_b_we;
      next_b_addr  = xfm_b_addr;
    end else begin
      next_a_en    = rdo_a_en;
      next_a_we    = rdo_a_we;
      next_a_addr  = rdo_a_addr;
      next_a_wdata = rdo_a_wdata;
      next_b_en    = rdo_b_en;
      next_b_we    = rdo_b_we;
      next_b_addr  = rdo_b_addr;
    end
  end

  // MEMORY CLOCK
  // The SRAMs, their pin registers and their read-data registers share one
  // gate. It opens at every edge at which one of them would take a new value:
  // a pin register under the crossbar's enable, an SRAM under an enable held
  // at its pins, a read-data register under its read-done flag.
  assign memory_enable = (|next_a_en) | (|next_b_en) | next_tw_en
                       | (|bank_a_en) | (|bank_b_en) | table_en
                       | (|bank_read_due) | table_read_due;

  xta_clock_gate u_gate_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .enable  (memory_enable),
    .scan_en (scan_en),
    .gclk    (memory_clk)
  );

  // BANK PIN REGISTERS
  // No unit writes on port B, so its write pins are tied off
  always_ff @(posedge memory_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_a_en <= '0;
      bank_a_we <= '0;
      bank_b_en <= '0;
    end else begin
      bank_a_en <= next_a_en;
      bank_a_we <= next_a_we & next_a_en;
      bank_b_en <= next_b_en;
    end
  end

  always_ff @(posedge memory_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (next_a_en[b]) begin
        bank_a_addr[b]  <= next_a_addr[b];
        bank_a_wdata[b] <= next_a_wdata[b];
      end
      if (next_b_en[b]) begin
        bank_b_addr[b]  <= next_b_addr[b];
      end
    end
  end

  // BANKS
  xta_sram_2p512x32 u_bank0 (
    .clk      (memory_clk),
    .a_en     (bank_a_en[0]),
    .a_we     (bank_a_we[0]),
    .a_addr   (bank_a_addr[0]),
    .a_wdata  (bank_a_wdata[0]),
    .a_rdata  (bank_a_rdata[0]),
    .b_en     (bank_b_en[0]),
    .b_we     (1'b0),
    .b_addr   (bank_b_addr[0]),
    .b_wdata  (32'd0),
    .b_rdata  (bank_b_rdata[0]),
    .read_due (bank_read_due[0])
  );

  xta_sram_2p512x32 u_bank1 (
    .clk      (memory_clk),
    .a_en     (bank_a_en[1]),
    .a_we     (bank_a_we[1]),
    .a_addr   (bank_a_addr[1]),
    .a_wdata  (bank_a_wdata[1]),
    .a_rdata  (bank_a_rdata[1]),
    .b_en     (bank_b_en[1]),
    .b_we     (1'b0),
    .b_addr   (bank_b_addr[1]),
    .b_wdata  (32'd0),
    .b_rdata  (bank_b_rdata[1]),
    .read_due (bank_read_due[1])
  );

  xta_sram_2p512x32 u_bank2 (
    .clk      (memory_clk),
    .a_en     (bank_a_en[2]),
    .a_we     (bank_a_we[2]),
    .a_addr   (bank_a_addr[2]),
    .a_wdata  (bank_a_wdata[2]),
    .a_rdata  (bank_a_rdata[2]),
    .b_en     (bank_b_en[2]),
    .b_we     (1'b0),
    .b_addr   (bank_b_addr[2]),
    .b_wdata  (32'd0),
    .b_rdata  (bank_b_rdata[2]),
    .read_due (bank_read_due[2])
  );

  xta_sram_2p512x32 u_bank3 (
    .clk      (memory_clk),
    .a_en     (bank_a_en[3]),
    .a_we     (bank_a_we[3]),
    .a_addr   (bank_a_addr[3]),
    .a_wdata  (bank_a_wdata[3]),
    .a_rdata  (bank_a_rdata[3]),
    .b_en     (bank_b_en[3]),
    .b_we     (1'b0),
    .b_addr   (bank_b_addr[3]),
    .b_wdata  (32'd0),
    .b_rdata  (bank_b_rdata[3]),
    .read_due (bank_read_due[3])
  );

  // TWIDDLE TABLE
  always_comb begin
    if (table_write) begin
      next_tw_en   = 1'b1;
      next_tw_we   = 1'b1;
      next_tw_addr = cfg_addr_q;
    end else if (owner_transform) begin
      next_tw_en   = xfm_tw_en;
      next_tw_we   = 1'b0;
      next_tw_addr = xfm_tw_addr;
    end else if (owner_readout) begin
      next_tw_en   = rdo_tw_en;
      next_tw_we   = 1'b0;
      next_tw_addr = rdo_tw_addr;
    end else begin
      next_tw_en   = 1'b0;
      next_tw_we   = 1'b0;
      next_tw_addr = cfg_addr_q;
    end
  end

  always_ff @(posedge memory_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_en <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_en <= next_tw_en;
      table_we <= next_tw_we;
    end
  end

  always_ff @(posedge memory_clk) begin
    if (next_tw_en) begin
      table_addr <= next_tw_addr;
    end
    if (table_write) begin
      table_wdata <= cfg_data_q;
    end
  end

  xta_sram_1p256x32 u_twiddle (
    .clk      (memory_clk),
    .en       (table_en),
    .we       (table_we),
    .addr     (table_addr),
    .wdata    (table_wdata),
    .rdata    (table_rdata),
    .read_due (table_read_due)
  );

  // PORT OUTPUT REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_valid <= 1'b0;
      bin_re    <= '0;
      bin_im    <= '0;
    end else begin
      bin_valid <= readout_valid;
      if (readout_valid) begin
        bin_re <= readout_re;
        bin_im <= readout_im;
      end
    end
  end

  // BANK CHECKS
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    ports_apart : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(bank_a_en[b] && bank_b_en[b] && bank_a_addr[b] == bank_b_addr[b]));
    port_b_reads : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(next_b_en[b] && next_b_we[b]));
  end

endmodule
