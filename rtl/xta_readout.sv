// Bin readout: split of the complex spectrum into the bins of the real transform.
module xta_readout (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bin_req,
  input  logic [10:0]           bin_index,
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
  output logic                  tw_en,
  output logic [7:0]            tw_addr,
  input  logic [31:0]           tw_rdata,
  output logic                  bin_valid,
  output logic [17:0]           bin_re,
  output logic [17:0]           bin_im
);

  logic [9:0]        index_a;
  logic [9:0]        index_b;
  logic [9:0]        word_a;
  logic [9:0]        word_b;

  logic              req_valid;
  logic [1:0]        req_bank_a;
  logic [1:0]        req_bank_b;
  logic [8:0]        req_addr_a;
  logic [8:0]        req_addr_b;
  logic              req_same;      // both halves are one word
  logic [10:0]       req_turned;    // k + 512 gives W(k) times -j
  logic [7:0]        req_tw_addr;
  logic [7:0]        table_addr;

  logic [3:1]        wait_valid;
  logic [3:1][1:0]   wait_bank_a;
  logic [3:1][1:0]   wait_bank_b;
  logic [3:1]        wait_same;
  logic [3:1][10:0]  wait_turned;

  logic [15:0]       word_a_re;
  logic [15:0]       word_a_im;
  logic [15:0]       word_b_re;
  logic [15:0]       word_b_im;
  logic [15:0]       turned_re;
  logic [15:0]       turned_im;

  logic              split_valid;
  logic [16:0]       p_re;
  logic [16:0]       p_im;
  logic [16:0]       q_re;
  logic [16:0]       q_im;
  logic [15:0]       v_re;
  logic [15:0]       v_im;

  logic              part_valid;
  logic [16:0]       part_p_re;
  logic [16:0]       part_p_im;
  logic [24:0]       qr_vr_low;
  logic [24:0]       qr_vr_high;
  logic [24:0]       qi_vi_low;
  logic [24:0]       qi_vi_high;
  logic [24:0]       qr_vi_low;
  logic [24:0]       qr_vi_high;
  logic [24:0]       qi_vr_low;
  logic [24:0]       qi_vr_high;

  logic              product_valid;
  logic [16:0]       product_p_re;
  logic [16:0]       product_p_im;
  logic [19:0]       product_re;
  logic [19:0]       product_im;
  logic [17:0]       g_re;
  logic [17:0]       g_im;

  function automatic logic [9:0] bit_reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      bit_reverse[i] = value[9 - i];
    end
  endfunction

  // Complex word m sits in the slot of sum 2m
  function automatic logic [1:0] word_bank(input logic [9:0] m);
    word_bank[1] = m[1] ^ m[3] ^ m[5] ^ m[7] ^ m[9];
    word_bank[0] = m[0] ^ m[2] ^ m[4] ^ m[6] ^ m[8];
  endfunction

  // Signed 17 x unsigned 8 and signed 17 x signed 8, the two halves of a 17 x 16 product
  function automatic logic [24:0] times_low(input logic [16:0] q, input logic [7:0] v);
    times_low = 25'($signed(q) * $signed({1'b0, v}));
  endfunction

  function automatic logic [24:0] times_high(input logic [16:0] q, input logic [7:0] v);
    times_high = 25'($signed(q) * $signed(v));
  endfunction

  // ADDRESS STAGE
  assign index_a = bin_index[9:0];
  assign index_b = 10'd0 - bin_index[9:0];
  assign word_a  = bit_reverse(index_a);
  assign word_b  = bit_reverse(index_b);

  xta_twiddle_address u_twiddle_address (
    .k    (bin_index[8:0]),
    .addr (table_addr)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= bin_req;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_req) begin
      req_bank_a  <= word_bank(word_a);
      req_bank_b  <= word_bank(word_b);
      req_addr_a  <= word_a[9:1];
      req_addr_b  <= word_b[9:1];
      req_same    <= (index_a[8:0] == 9'd0);
      req_turned  <= bin_index + 11'd512;
      req_tw_addr <= table_addr;
    end
  end

  // BANK AND TABLE REQUESTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      b_en[b]    = req_valid && (req_bank_a == 2'(b));
      b_we[b]    = 1'b0;
      b_addr[b]  = req_addr_a;
      b_wdata[b] = '0;
      a_en[b]    = req_valid && !req_same && (req_bank_b == 2'(b));
      a_we[b]    = 1'b0;
      a_addr[b]  = req_addr_b;
      a_wdata[b] = '0;
    end
  end

  assign tw_en   = req_valid;
  assign tw_addr = req_tw_addr;

  // READ WAIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= '0;
    end else begin
      wait_valid <= {wait_valid[2:1], req_valid};
    end
  end

  always_ff @(posedge clk) begin
    wait_bank_a <= {wait_bank_a[2:1], req_bank_a};
    wait_bank_b <= {wait_bank_b[2:1], req_bank_b};
    wait_same   <= {wait_same[2:1], req_same};
    wait_turned <= {wait_turned[2:1], req_turned};
  end

  // SPLIT
  assign {word_a_re, word_a_im} = b_rdata[wait_bank_a[3]];
  assign {word_b_re, word_b_im} = wait_same[3] ? b_rdata[wait_bank_a[3]] : a_rdata[wait_bank_b[3]];

  xta_twiddle_map u_twiddle_map (
    .k    (wait_turned[3]),
    .word (tw_rdata),
    .wr   (turned_re),
    .wi   (turned_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= wait_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid[3]) begin
      p_re <= 17'($signed(word_a_re)) + 17'($signed(word_b_re));
      p_im <= 17'($signed(word_a_im)) - 17'($signed(word_b_im));
      q_re <= 17'($signed(word_a_re)) - 17'($signed(word_b_re));
      q_im <= 17'($signed(word_a_im)) + 17'($signed(word_b_im));
      v_re <= turned_re;
      v_im <= turned_im;
    end
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      part_p_re  <= p_re;
      part_p_im  <= p_im;
      qr_vr_low  <= times_low(q_re, v_re[7:0]);
      qr_vr_high <= times_high(q_re, v_re[15:8]);
      qi_vi_low  <= times_low(q_im, v_im[7:0]);
      qi_vi_high <= times_high(q_im, v_im[15:8]);
      qr_vi_low  <= times_low(q_re, v_im[7:0]);
      qr_vi_high <= times_high(q_re, v_im[15:8]);
      qi_vr_low  <= times_low(q_im, v_re[7:0]);
      qi_vr_high <= times_high(q_im, v_re[15:8]);
    end
  end

  // ROUNDED PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      product_p_re <= part_p_re;
      product_p_im <= part_p_im;
      product_re   <= 20'(((35'($signed(qr_vr_high)) <<< 8) + 35'($signed(qr_vr_low))
                         - (35'($signed(qi_vi_high)) <<< 8) - 35'($signed(qi_vi_low))
                         + 35'sd16384) >>> 15);
      product_im   <= 20'(((35'($signed(qr_vi_high)) <<< 8) + 35'($signed(qr_vi_low))
                         + (35'($signed(qi_vr_high)) <<< 8) + 35'($signed(qi_vr_low))
                         + 35'sd16384) >>> 15);
    end
  end

  // OUTPUT
  // G keeps its low 18 bits
  assign g_re = 18'($signed(product_p_re) + $signed(product_re));
  assign g_im = 18'($signed(product_p_im) + $signed(product_im));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      bin_re <= g_re;
      bin_im <= g_im;
    end
  end

endmodule
