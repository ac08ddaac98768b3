// In-place block floating point FFT of the averaged record in the four banks.
module xta_transform #(
  parameter int BUTTERFLIES = 2
) (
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

  // SCHEDULE
  // Taps count cycles after the read request of a token. Read data is back
  // at tap 3 and the butterfly latency is 3.
  localparam int LOAD_STEP      = 4 / BUTTERFLIES;
  localparam int LOAD_CYCLES    = 256 * LOAD_STEP;
  localparam int PASS_CYCLES    = 512 / BUTTERFLIES;
  localparam int TAP_OPERAND    = 3;
  localparam int TAP_FIRST      = 4;
  localparam int TAP_PASS_WRITE = 7;
  localparam int PASS_DEPTH     = 8;
  localparam int TAP_TWIDDLE    = (BUTTERFLIES == 2) ? 3 : 6;
  localparam int TAP_SECOND     = (BUTTERFLIES == 2) ? 7 : 10;
  localparam int TAP_LOAD_WRITE = (BUTTERFLIES == 2) ? 10 : 13;
  localparam int LOAD_DEPTH     = (BUTTERFLIES == 2) ? 11 : 15;
  localparam int DEPTH          = 15;

  localparam logic signed [15:0] LIMIT_ONE = 16'sd11585;
  localparam logic signed [15:0] LIMIT_TWO = 16'sd23170;

  // WORD AND BANK MAP
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    return {word[9] ^ word[7] ^ word[5] ^ word[3] ^ word[1],
            word[8] ^ word[6] ^ word[4] ^ word[2] ^ word[0]};
  endfunction

  // Slot 0 is the first word of a butterfly pair, slot 1 its partner at +h,
  // slots 2 and 3 the pair of the second butterfly at +2h.
  function automatic logic [9:0] pass_word(input logic [8:0] index, input logic [2:0] span_bit,
                                           input logic [1:0] slot);
    logic [9:0] low_mask;
    logic [9:0] spread;
    logic [3:0] upper_bit;
    low_mask  = (10'd1 << span_bit) - 10'd1;
    upper_bit = {1'b0, span_bit} + 4'd1;
    if (BUTTERFLIES == 2) begin
      spread = (({2'b00, index[7:0]} & ~low_mask) << 2) | ({2'b00, index[7:0]} & low_mask);
    end else begin
      spread = (({1'b0, index} & ~low_mask) << 1) | ({1'b0, index} & low_mask);
    end
    return spread | (10'(slot[0]) << span_bit) | (10'(slot[1]) << upper_bit);
  endfunction

  // Read slot s of load step t holds word t + 256 i with i = 0, 2, 1, 3
  function automatic logic [9:0] load_word(input logic [7:0] step, input logic [1:0] slot);
    return {slot[0], slot[1], step};
  endfunction

  function automatic logic [10:0] pass_twiddle(input logic [8:0] index, input logic [2:0] span_bit,
                                               input logic [3:0] pass_number);
    logic [10:0] low_mask;
    low_mask = (11'd1 << span_bit) - 11'd1;
    return ({2'b00, index} & low_mask) << pass_number;
  endfunction

  function automatic logic [15:0] normalize(input logic [31:0] sum, input logic [4:0] amount);
    logic signed [31:0] value;
    value = sum;
    return 16'(value >>> amount);
  endfunction

  function automatic logic [4:0] norm_exponent(input logic [31:0] magnitude);
    logic [4:0] amount;
    amount = 5'd0;
    for (int position = 12; position < 32; position++) begin
      if (magnitude[position]) begin
        amount = 5'(position - 11);
      end
    end
    return amount;
  endfunction

  function automatic logic reaches(input logic [15:0] component, input logic signed [15:0] limit);
    logic signed [15:0] value;
    value = component;
    return (value >= limit) || (value <= -limit);
  endfunction

  // CONTROL
  logic             running;
  logic             active;       // tokens of this pass still to issue
  logic [3:0]       pass;         // 2 is the load pass (stages 1 and 2)
  logic             load_pass;    // pass is 2
  logic [9:0]       count;
  logic [2:0]       span_bit;     // log2 h
  logic [4:0]       norm;         // load pass exponent e
  logic [5:0]       exponent_sum;
  logic [1:0]       shift;
  logic             over_one;     // a component reached 11585
  logic             over_two;     // a component reached 23170
  logic [DEPTH:1]   token_valid;
  logic [8:0]       token_index [1:DEPTH];

  logic             issue;
  logic             issue_first;
  logic [8:0]       issue_index;
  logic             last_count;
  logic             pipe_busy;
  logic [1:0]       next_shift;
  logic             hit_one;
  logic             hit_two;

  assign issue_index = load_pass ? 9'(count >> (LOAD_STEP / 2)) : count[8:0];
  assign issue       = running & active & ~abort & (~load_pass | ((count & 10'(LOAD_STEP - 1)) == 10'd0));
  assign issue_first = issue & (count == 10'd0);
  assign last_count  = count == (load_pass ? 10'(LOAD_CYCLES - 1) : 10'(PASS_CYCLES - 1));
  assign next_shift  = over_two ? 2'd2 : over_one ? 2'd1 : 2'd0;
  assign busy        = running;

  // A new pass issues only when the last write of the previous one is at
  // the pins and its flags are registered.
  always_comb begin
    pipe_busy = 1'b0;
    for (int tap = 1; tap < DEPTH; tap++) begin
      if (tap < (load_pass ? LOAD_DEPTH : PASS_DEPTH)) begin
        pipe_busy = pipe_busy | token_valid[tap];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      active       <= 1'b0;
      pass         <= 4'd0;
      load_pass    <= 1'b0;
      count        <= 10'd0;
      span_bit     <= 3'd0;
      norm         <= 5'd0;
      exponent_sum <= 6'd0;
      exponent     <= 6'd0;
    end else if (abort) begin
      running <= 1'b0;
      active  <= 1'b0;
    end else if (!running) begin
      if (start) begin
        running      <= 1'b1;
        active       <= 1'b1;
        pass         <= 4'd2;
        load_pass    <= 1'b1;
        count        <= 10'd0;
        span_bit     <= 3'd7;
        norm         <= norm_exponent(max_mag);
        exponent_sum <= 6'(norm_exponent(max_mag));
      end
    end else if (active) begin
      count <= count + 10'd1;
      if (last_count) begin
        active <= 1'b0;
      end
      if (issue_first && !load_pass) begin
        exponent_sum <= exponent_sum + 6'(next_shift);
      end
    end else if (!pipe_busy) begin
      if (pass == 4'd10) begin
        running  <= 1'b0;
        exponent <= exponent_sum;
      end else begin
        pass      <= pass + 4'd1;
        load_pass <= 1'b0;
        count     <= 10'd0;
        active    <= 1'b1;
        span_bit  <= 3'(4'd9 - pass);
      end
    end
  end

  // Pass shift from the previous pass's flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift    <= 2'd0;
      over_one <= 1'b0;
      over_two <= 1'b0;
    end else if (start && !running) begin
      shift    <= 2'd0;
      over_one <= 1'b0;
      over_two <= 1'b0;
    end else if (issue_first && !load_pass) begin
      shift    <= next_shift;
      over_one <= 1'b0;
      over_two <= 1'b0;
    end else begin
      over_one <= over_one | hit_one;
      over_two <= over_two | hit_two;
    end
  end

  // TOKEN PIPELINE
  // The clock stops with the last pass's tokens still in the deeper taps,
  // so a start clears them before they reach the load pass's write tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else if (abort || (start && !running)) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[DEPTH-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      token_index[1] <= issue_index;
      for (int tap = 2; tap <= DEPTH; tap++) begin
        token_index[tap] <= token_index[tap-1];
      end
    end
  end

  // READ REQUESTS
  // A load step reads sum 2m on port B and sum 2m + 1 on port A of each
  // word m. Its first stage pairs slots 0, 1 and slots 2, 3 as a pass does.
  logic [3:0]      read_a;
  logic [3:0]      read_b;
  logic [3:0][8:0] read_a_addr;
  logic [3:0][8:0] read_b_addr;

  always_comb begin
    logic [9:0] word;
    logic [1:0] bank;
    read_a      = '0;
    read_b      = '0;
    read_a_addr = '0;
    read_b_addr = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (load_pass) begin
        word = load_word(issue_index[7:0], 2'(slot));
      end else begin
        word = pass_word(issue_index, span_bit, 2'(slot));
      end
      bank = bank_of(word);
      if (issue && (load_pass || slot < 2 * BUTTERFLIES)) begin
        read_b[bank]      = 1'b1;
        read_b_addr[bank] = word[9:1];
        if (load_pass) begin
          read_a[bank ^ 2'd2]      = 1'b1;
          read_a_addr[bank ^ 2'd2] = word[9:1];
        end
      end
    end
  end

  // OPERANDS
  // The bank of each slot is found a cycle ahead, so that the read data
  // only passes the steering and the normalizing shift.
  logic [3:0][1:0]  operand_bank;
  logic [3:0][31:0] operand;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (load_pass) begin
        operand_bank[slot] <= bank_of(load_word(token_index[TAP_OPERAND - 1][7:0], 2'(slot)));
      end else begin
        operand_bank[slot] <= bank_of(pass_word(token_index[TAP_OPERAND - 1], span_bit, 2'(slot)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[TAP_OPERAND]) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (load_pass) begin
          operand[slot] <= {normalize(b_rdata[operand_bank[slot]], norm), normalize(a_rdata[operand_bank[slot] ^ 2'd2], norm)};
        end else begin
          operand[slot] <= b_rdata[operand_bank[slot]];
        end
      end
    end
  end

  // TWIDDLES
  // The load pass reads W(2t) with its step and W(4t) at TAP_TWIDDLE, in a
  // cycle that never issues. W(2t + 512) comes from the word of W(2t).
  logic        twiddle_second;
  logic        twiddle_second_data;
  logic [8:0]  request_k;          // k mod 512 selects the word
  logic [10:0] data_k;
  logic [10:0] quarter_k;
  logic [15:0] map_re;
  logic [15:0] map_im;
  logic [15:0] quarter_re;
  logic [15:0] quarter_im;
  logic [1:0][31:0] w_lane;
  logic [31:0]      w_second;

  assign twiddle_second      = load_pass & token_valid[TAP_TWIDDLE];
  assign twiddle_second_data = load_pass & token_valid[TAP_TWIDDLE + 3];

  always_comb begin
    if (twiddle_second) begin
      request_k = {token_index[TAP_TWIDDLE][6:0], 2'b00};
    end else if (load_pass) begin
      request_k = {issue_index[7:0], 1'b0};
    end else begin
      request_k = 9'(pass_twiddle(issue_index, span_bit, pass));
    end
  end

  assign tw_en = (issue | twiddle_second) & ~abort;

  xta_twiddle_address u_request_address (
    .k    (request_k),
    .addr (tw_addr)
  );

  // The index of the returning word is also found a cycle ahead
  always_ff @(posedge clk) begin
    if (load_pass && token_valid[TAP_TWIDDLE + 2]) begin
      data_k <= {1'b0, token_index[TAP_TWIDDLE + 2][7:0], 2'b00};
    end else if (load_pass) begin
      data_k <= {2'b00, token_index[TAP_OPERAND - 1][7:0], 1'b0};
    end else begin
      data_k <= pass_twiddle(token_index[TAP_OPERAND - 1], span_bit, pass);
    end
  end

  assign quarter_k = {data_k[10:9] + 2'd1, data_k[8:0]};

  xta_twiddle_map u_map (
    .k    (data_k),
    .word (tw_rdata),
    .wr   (map_re),
    .wi   (map_im)
  );

  xta_twiddle_map u_quarter_map (
    .k    (quarter_k),
    .word (tw_rdata),
    .wr   (quarter_re),
    .wi   (quarter_im)
  );

  always_ff @(posedge clk) begin
    if (token_valid[TAP_OPERAND]) begin
      w_lane[0] <= {map_re, map_im};
      w_lane[1] <= load_pass ? {quarter_re, quarter_im} : {map_re, map_im};
    end
    if (twiddle_second_data) begin
      w_second <= {map_re, map_im};
    end
  end

  // BUTTERFLIES
  logic             lane_valid [2];
  logic [31:0]      lane_a [2];
  logic [31:0]      lane_b [2];
  logic [31:0]      lane_w [2];
  logic             lane_out_valid [2];
  logic [31:0]      lane_x [2];
  logic [31:0]      lane_y [2];
  logic [3:0]       slot_write;
  logic [3:0][9:0]  slot_word;
  logic [3:0][31:0] slot_data;

  if (BUTTERFLIES == 2) begin : g_two
    logic second;

    assign second        = load_pass & token_valid[TAP_SECOND];
    assign lane_valid[0] = token_valid[TAP_FIRST] | second;
    assign lane_valid[1] = token_valid[TAP_FIRST] | second;
    assign lane_a[0]     = second ? lane_x[0] : operand[0];
    assign lane_b[0]     = second ? lane_x[1] : operand[1];
    assign lane_w[0]     = second ? w_second : w_lane[0];
    assign lane_a[1]     = second ? lane_y[0] : operand[2];
    assign lane_b[1]     = second ? lane_y[1] : operand[3];
    assign lane_w[1]     = second ? w_second : w_lane[1];

    // Write slots follow the outputs x0, y0, x1, y1
    always_comb begin
      slot_write = '0;
      slot_word  = '0;
      slot_data  = {lane_y[1], lane_x[1], lane_y[0], lane_x[0]};
      for (int slot = 0; slot < 4; slot++) begin
        if (load_pass) begin
          slot_write[slot] = token_valid[TAP_LOAD_WRITE];
          slot_word[slot]  = {2'(slot), token_index[TAP_LOAD_WRITE][7:0]};
        end else begin
          slot_write[slot] = token_valid[TAP_PASS_WRITE];
          slot_word[slot]  = pass_word(token_index[TAP_PASS_WRITE], span_bit, 2'(slot));
        end
      end
    end
  end else begin : g_one
    // The load step runs its four butterflies one after another. The first
    // stage results wait in two registers for the second stage.
    logic        first_upper;
    logic        second_lower;
    logic        second_upper;
    logic [31:0] lower_x;
    logic [31:0] lower_y;
    logic [31:0] upper_x;
    logic [31:0] upper_y;

    assign first_upper   = load_pass & token_valid[TAP_FIRST + 1];
    assign second_lower  = load_pass & token_valid[TAP_SECOND];
    assign second_upper  = load_pass & token_valid[TAP_SECOND + 1];
    assign lane_valid[0] = token_valid[TAP_FIRST] | first_upper | second_lower | second_upper;
    assign lane_valid[1] = 1'b0;
    assign lane_a[1]     = '0;
    assign lane_b[1]     = '0;
    assign lane_w[1]     = '0;
    assign lane_x[1]     = '0;
    assign lane_y[1]     = '0;
    assign lane_out_valid[1] = 1'b0;

    always_comb begin
      if (second_upper) begin
        lane_a[0] = lower_y;
        lane_b[0] = upper_y;
        lane_w[0] = w_second;
      end else if (second_lower) begin
        lane_a[0] = lower_x;
        lane_b[0] = upper_x;
        lane_w[0] = w_second;
      end else if (first_upper) begin
        lane_a[0] = operand[2];
        lane_b[0] = operand[3];
        lane_w[0] = w_lane[1];
      end else begin
        lane_a[0] = operand[0];
        lane_b[0] = operand[1];
        lane_w[0] = w_lane[0];
      end
    end

    always_ff @(posedge clk) begin
      if (load_pass && token_valid[TAP_FIRST + 3]) begin
        lower_x <= lane_x[0];
        lower_y <= lane_y[0];
      end
      if (load_pass && token_valid[TAP_FIRST + 4]) begin
        upper_x <= lane_x[0];
        upper_y <= lane_y[0];
      end
    end

    always_comb begin
      slot_write = '0;
      slot_word  = '0;
      slot_data  = {64'd0, lane_y[0], lane_x[0]};
      for (int slot = 0; slot < 2; slot++) begin
        if (load_pass) begin
          slot_write[slot] = token_valid[TAP_LOAD_WRITE] | token_valid[TAP_LOAD_WRITE + 1];
          if (token_valid[TAP_LOAD_WRITE + 1]) begin
            slot_word[slot] = {2'(slot + 2), token_index[TAP_LOAD_WRITE + 1][7:0]};
          end else begin
            slot_word[slot] = {2'(slot), token_index[TAP_LOAD_WRITE][7:0]};
          end
        end else begin
          slot_write[slot] = token_valid[TAP_PASS_WRITE];
          slot_word[slot]  = pass_word(token_index[TAP_PASS_WRITE], span_bit, 2'(slot));
        end
      end
    end
  end

  for (genvar lane = 0; lane < BUTTERFLIES; lane++) begin : g_butterfly
    xta_butterfly u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[lane]),
      .a_re      (lane_a[lane][31:16]),
      .a_im      (lane_a[lane][15:0]),
      .b_re      (lane_b[lane][31:16]),
      .b_im      (lane_b[lane][15:0]),
      .w_re      (lane_w[lane][31:16]),
      .w_im      (lane_w[lane][15:0]),
      .sh        (shift),
      .out_valid (lane_out_valid[lane]),
      .x_re      (lane_x[lane][31:16]),
      .x_im      (lane_x[lane][15:0]),
      .y_re      (lane_y[lane][31:16]),
      .y_im      (lane_y[lane][15:0])
    );
  end

  // WRITES
  logic [3:0]       write_next;
  logic [3:0][8:0]  write_addr_next;
  logic [3:0][31:0] write_data_next;
  logic [3:0]       write_valid;
  logic [3:0][8:0]  write_addr;
  logic [3:0][31:0] write_data;

  always_comb begin
    logic [1:0] bank;
    write_next      = '0;
    write_addr_next = write_addr;
    write_data_next = write_data;
    for (int slot = 0; slot < 4; slot++) begin
      bank = bank_of(slot_word[slot]);
      if (slot_write[slot]) begin
        write_next[bank]      = 1'b1;
        write_addr_next[bank] = slot_word[slot][9:1];
        write_data_next[bank] = slot_data[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else if (abort) begin
      write_valid <= '0;
    end else begin
      write_valid <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_addr_next;
    write_data <= write_data_next;
  end

  // BANK REQUESTS
  // Port B only reads. Port A reads in the load pass and writes the results.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      b_en[bank]    = read_b[bank];
      b_we[bank]    = 1'b0;
      b_addr[bank]  = read_b_addr[bank];
      b_wdata[bank] = 32'd0;
      a_en[bank]    = read_a[bank] | (write_valid[bank] & ~abort);
      a_we[bank]    = write_valid[bank] & ~abort;
      a_addr[bank]  = write_valid[bank] ? write_addr[bank] : read_a_addr[bank];
      a_wdata[bank] = write_data[bank];
    end
  end

  // Largest component of the pass, against both shift limits
  always_comb begin
    hit_one = 1'b0;
    hit_two = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (a_we[bank]) begin
        hit_one = hit_one | reaches(write_data[bank][31:16], LIMIT_ONE) | reaches(write_data[bank][15:0], LIMIT_ONE);
        hit_two = hit_two | reaches(write_data[bank][31:16], LIMIT_TWO) | reaches(write_data[bank][15:0], LIMIT_TWO);
      end
    end
  end

  // SCHEDULE CHECKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_port_check
    // port A serves one user per cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(read_a[bank] && write_valid[bank]));
    // ports of a bank on different addresses
    assert property (@(posedge clk) disable iff (!rst_n) !(a_en[bank] && b_en[bank] && a_addr[bank] == b_addr[bank]));
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n) !slot_write[slot] || lane_out_valid[slot / 2 % BUTTERFLIES]);
    for (genvar other = slot + 1; other < 4; other++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(slot_write[slot] && slot_write[other] && bank_of(slot_word[slot]) == bank_of(slot_word[other])));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(issue && twiddle_second));
  assert property (@(posedge clk) disable iff (!rst_n) !(token_valid[TAP_OPERAND] && twiddle_second_data));

  // A load write goes to a word of a step whose reads were issued earlier
  assert property (@(posedge clk) disable iff (!rst_n)
    !(load_pass && slot_write[0] && active)
      || slot_word[0][7:0] < issue_index[7:0] || (slot_word[0][7:0] == issue_index[7:0] && !issue));

endmodule
