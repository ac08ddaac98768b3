// Averaging engine: per-point sums in the four banks and the largest magnitude.
module xta_average (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  arm,
  input  logic                  clear,         // ctl_arm has just risen
  input  logic                  abort,
  input  logic                  window_start,
  input  logic                  window_phase,
  input  logic                  sample_valid,
  input  logic [7:0]            sample_cycle,
  input  logic                  sample_phase,
  input  logic                  sample_first,
  input  logic                  sample_last,
  input  logic [3:0][12:0]      sample_data,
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

  logic             read_active;
  logic [7:0]       read_count;
  logic             read_phase;
  logic             read_go;
  logic [7:0]       read_cycle;
  logic             read_f;
  logic             read_flip;     // upper bit of the bank swap
  logic             speculate;

  logic [1:0]       take_swap;
  logic             write_valid;
  logic [3:0]       write_first;   // one copy per bank to cut fanout
  logic             write_last;
  logic [3:0]       write_from_a;  // cycle 0 of phase 1 was read on port A
  logic             write_end;
  logic [3:0][12:0] write_sample;
  logic [3:0][8:0]  write_addr;
  logic [3:0][31:0] sum;

  logic             mag_valid1;
  logic             mag_valid2;
  logic             mag_valid3;
  logic             mag_valid4;
  logic [3:0][31:0] mag_sum;
  logic [3:0][31:0] mag_abs;
  logic [1:0][31:0] mag_pair;
  logic [31:0]      mag_top;

  // Lane k of window cycle c goes to bank k ^ swap(c, f)
  function automatic logic [1:0] bank_swap(input logic [7:0] c, input logic f);
    bank_swap[1] = f ^ c[1] ^ c[3] ^ c[5] ^ c[7];
    bank_swap[0] = c[0] ^ c[2] ^ c[4] ^ c[6];
  endfunction

  // READ SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count  <= '0;
      read_phase  <= 1'b0;
    end else if (abort) begin
      read_active <= 1'b0;
      read_count  <= '0;
    end else if (window_start) begin
      read_active <= 1'b1;
      read_count  <= 8'd2;
      read_phase  <= window_phase;
    end else if (read_active) begin
      read_active <= (read_count != 8'd255);
      read_count  <= read_count + 8'd1;
    end
  end

  // Cycle 0 was read ahead, so the strobe cycle already reads cycle 1
  assign read_go    = (window_start | read_active) & ~abort;
  assign read_cycle = window_start ? 8'd1 : read_count;
  assign read_f     = window_start ? window_phase : read_phase;
  assign read_flip  = read_f ^ read_cycle[1] ^ read_cycle[3] ^ read_cycle[5] ^ read_cycle[7];
  assign speculate  = arm & ~busy & ~window_start & ~abort;

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (window_start) begin
      busy <= 1'b1;
    end else if (write_valid && write_end) begin
      busy <= 1'b0;
    end
  end

  // BANK STEERING
  assign take_swap = bank_swap(sample_cycle, sample_phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_first  <= '0;
      write_last   <= 1'b0;
      write_from_a <= '0;
      write_end    <= 1'b0;
    end else begin
      write_valid <= sample_valid & ~abort;
      if (sample_valid) begin
        write_first  <= {4{sample_first}};
        write_last   <= sample_last;
        write_from_a <= {4{sample_phase & (sample_cycle == 8'd0)}};
        write_end    <= (sample_cycle == 8'd255);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int b = 0; b < 4; b++) begin
        write_sample[b] <= sample_data[2'(b) ^ take_swap];
        write_addr[b]   <= {sample_cycle, b[1] ^ take_swap[1]};
      end
    end
  end

  // ADD
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [31:0] old_sum;
      old_sum = write_from_a[b] ? a_rdata[b] : b_rdata[b];
      if (write_first[b]) begin
        old_sum = '0;
      end
      sum[b] = old_sum + {{19{write_sample[b][12]}}, write_sample[b]};
    end
  end

  // PORT REQUESTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_en[b]    = write_valid | speculate;
      a_we[b]    = write_valid;
      a_addr[b]  = write_valid ? write_addr[b] : {8'd0, ~b[1]};
      a_wdata[b] = sum[b];
      b_en[b]    = read_go | speculate;
      b_we[b]    = 1'b0;
      b_addr[b]  = read_go ? {read_cycle, b[1] ^ read_flip} : {8'd0, b[1]};
      b_wdata[b] = '0;
    end
  end

  // LARGEST MAGNITUDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid1 <= 1'b0;
      mag_valid2 <= 1'b0;
      mag_valid3 <= 1'b0;
      mag_valid4 <= 1'b0;
      max_mag    <= '0;
    end else begin
      mag_valid1 <= write_valid & write_last & ~abort;
      mag_valid2 <= mag_valid1;
      mag_valid3 <= mag_valid2;
      mag_valid4 <= mag_valid3;
      if (clear) begin
        max_mag <= '0;
      end else if (mag_valid4 && mag_top > max_mag) begin
        max_mag <= mag_top;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      mag_sum <= sum;
    end
    if (mag_valid1) begin
      for (int b = 0; b < 4; b++) begin
        mag_abs[b] <= mag_sum[b][31] ? -mag_sum[b] : mag_sum[b];
      end
    end
    if (mag_valid2) begin
      mag_pair[0] <= (mag_abs[0] > mag_abs[1]) ? mag_abs[0] : mag_abs[1];
      mag_pair[1] <= (mag_abs[2] > mag_abs[3]) ? mag_abs[2] : mag_abs[3];
    end
    if (mag_valid3) begin
      mag_top <= (mag_pair[0] > mag_pair[1]) ? mag_pair[0] : mag_pair[1];
    end
  end

  assign active = busy | mag_valid1 | mag_valid2 | mag_valid3 | mag_valid4;

  // Port A writes one cycle's sums while port B reads three cycles ahead
  a_b_apart : assert property (@(posedge clk) disable iff (!rst_n)
    (a_en & b_en) == 4'd0 || (a_addr[0] != b_addr[0] && a_addr[1] != b_addr[1]
                              && a_addr[2] != b_addr[2] && a_addr[3] != b_addr[3]));

endmodule
