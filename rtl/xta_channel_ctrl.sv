// Channel control: configuration registers, bank ownership and clock enables.
module xta_channel_ctrl #(
  parameter int READOUT_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_table,
  input  logic [7:0]  cfg_addr,
  input  logic [11:0] cfg_data,
  input  logic        arm,
  input  logic        window,
  input  logic        transform,
  input  logic        abort,
  input  logic        bin_req,
  input  logic        average_busy,
  input  logic        average_active,
  input  logic        transform_busy,
  input  logic [5:0]  transform_exponent,
  output logic [11:0] offset,
  output logic        window_start,
  output logic        arm_rise,
  output logic        transform_start,
  output logic        owner_transform,   // the banks follow the transform
  output logic        owner_readout,     // the banks follow the readout
  output logic        table_write,
  output logic        capture_enable,
  output logic        transform_enable,
  output logic        readout_enable,
  output logic        busy,
  output logic [5:0]  exponent
);

  logic       arm_last;
  logic       transform_run;
  logic [4:0] readout_count;
  logic       reading;

  // OFFSET REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (cfg_valid && !cfg_table && cfg_addr == 8'd0) begin
      offset <= cfg_data;
    end
  end

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_last <= 1'b0;
    end else begin
      arm_last <= arm;
    end
  end

  assign arm_rise        = arm & ~arm_last;
  assign window_start    = window & arm;
  assign transform_start = transform & ~abort;

  // OWNERSHIP
  assign transform_run = transform_start | transform_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_count <= '0;
    end else if (bin_req) begin
      readout_count <= 5'(READOUT_CYCLES);
    end else if (readout_count != '0) begin
      readout_count <= readout_count - 5'd1;
    end
  end

  assign reading = bin_req | (readout_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_transform <= 1'b0;
      owner_readout   <= 1'b0;
    end else begin
      owner_transform <= transform_run;
      owner_readout   <= reading & ~transform_run;
    end
  end

  // The table takes configuration writes only while no unit reads it
  assign table_write = cfg_valid & cfg_table & ~transform_run & ~reading;

  // CLOCK ENABLES
  assign capture_enable   = arm | average_active;
  assign transform_enable = transform_run | abort;
  assign readout_enable   = reading;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      exponent <= '0;
    end else begin
      busy <= window_start | average_busy | transform_run;
      if (!transform_run) begin
        exponent <= transform_exponent;
      end
    end
  end

endmodule
