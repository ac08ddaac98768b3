`timescale 1ns / 1fs

module xta_stream_cases_tb;

  import xta_tb_pkg::*;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  localparam realtime CORE_FIRST_EDGE = 1.3;
  localparam realtime CORE_HALF = 3.90625;
  localparam realtime FAB_PERIOD = 10.0;

  initial begin
    #CORE_FIRST_EDGE;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  // SETTINGS
  localparam realtime     RESET_LENGTH = 161.0;        // 16 cycles of each clock
  localparam logic [31:0] CAPTURE_DELAY = 32'd16;
  localparam logic [31:0] SHOT_INTERVAL = 32'd300;
  localparam int          FIRST_TAKE_LIMIT = 8;        // fabric cycles from a release to the first word taken
  localparam int          STATUS_WAIT = 2000;          // fabric cycles
  localparam int          QUIET_CYCLES = 3000;         // fabric cycles
  localparam int          CORE_RESETS = 8;

  // The rest of a measurement after a stall needs under 20,000 core cycles
  // (readout and one packet per channel), so ten times that is a time-out.
  localparam int          RESULT_WAIT = 200_000;       // core cycles

  // DEVICE UNDER TEST
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [47:0] adc_pair [4];
  logic [31:0] cmd_data = '0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [3:0]  pulse_fire;
  logic        pulse_phase;
  logic [19:0] scan_out;

  xta_top dut (
    .adc_pair0   (adc_pair[0]),
    .adc_pair1   (adc_pair[1]),
    .adc_pair2   (adc_pair[2]),
    .adc_pair3   (adc_pair[3]),
    .pulse_fire  (pulse_fire),
    .pulse_phase (pulse_phase),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // CONVERTER SAMPLES
  // Random samples on every pair give each channel a spectrum of its own,
  // so no two packets and no fill words look alike.
  function automatic logic [47:0] random_samples();
    logic [63:0] bits;
    bits = {$urandom, $urandom};
    return bits[47:0];
  endfunction

  always @(posedge core_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      adc_pair[pair] <= random_samples();
    end
  end

  // BOOKKEEPING
  string case_name = "";
  string run_label = "";
  string reasons [$];
  bit    checking = 1'b0;

  task automatic fail(input string text);
    string message;
    message = (run_label == "") ? text : {run_label, ": ", text};
    reasons.push_back(message);
    if (reasons.size() <= 20) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  // RESET TRACKING
  // The core logic is in reset from the fall of core_rst_n to the third
  // core_clk edge after its rise, when the last reset stage lets go.
  bit      core_in_reset = 1'b0;
  int      core_release_edges = 0;
  realtime core_fall_time = 0.0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    core_release_edges = 0;
    core_fall_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (core_in_reset && core_rst_n) begin
      core_release_edges++;
      if (core_release_edges == 3) begin
        core_in_reset = 1'b0;
      end
    end
  end

  // HOST
  // The host offers the front of its queue. With the stream on, it refills
  // the queue with REG_WRITEs of OFFSET0 to OFFSET3, so cmd_valid stays high.
  logic [31:0] host_queue [$];
  bit          stream_on = 1'b0;
  int          stream_register = 0;
  int          taken_total = 0;
  realtime     last_take_time = 0.0;

  int          taken_in_reset = 0;         // while the core logic is in reset
  int          taken_port_low = 0;         // while core_rst_n is low
  realtime     latest_after_fall = 0.0;

  int          result_budget = -1;         // words to take before res_ready falls, -1 for no limit
  logic [31:0] open_words [$];             // packet being received
  logic [31:0] packet_data [$];
  int          packet_start [$];
  int          packet_size [$];
  realtime     packet_time [$];
  int          cut_sizes [$];              // packets lost to a fabric reset, in words taken

  realtime     ready_fell = 0.0;
  bit          offer_waiting = 1'b0;
  logic [31:0] offer_word = '0;

  task automatic send(input logic [31:0] word);
    host_queue.push_back(word);
  endtask

  task automatic send_register(input logic [7:0] address, input logic [31:0] value);
    send(header(REG_WRITE, address, 16'd1));
    send(value);
  endtask

  always @(posedge fab_clk) begin
    if (checking && fab_rst_n) begin
      if ($isunknown({cmd_ready, res_valid})) begin
        fail("handshake output unknown");
      end
      if (offer_waiting && (res_valid !== 1'b1 || res_data !== offer_word)) begin
        fail($sformatf("offered word %08h withdrawn or changed to %08h (res_valid %b)", offer_word, res_data,
                       res_valid));
      end
    end

    // COMMAND PORT
    if (cmd_valid && cmd_ready) begin
      taken_total++;
      last_take_time = $realtime;
      if (core_in_reset) begin
        taken_in_reset++;
        if ($realtime - core_fall_time > latest_after_fall) begin
          latest_after_fall = $realtime - core_fall_time;
        end
        $display("%t word %08h taken %.3f ns after core_rst_n fell", $realtime, cmd_data,
                 $realtime - core_fall_time);
      end
      if (!core_rst_n) begin
        taken_port_low++;
      end
      void'(host_queue.pop_front());
    end
    if (stream_on && host_queue.size() < 4) begin
      send_register(OFFSET0 + 8'(stream_register), 32'($urandom_range(0, 4095)));
      stream_register = (stream_register + 1) % 4;
    end
    if (host_queue.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd_data  <= host_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end

    // RESULT PORT
    if (res_valid && res_ready) begin
      open_words.push_back(res_data);
      if (open_words.size() == 1 + int'(open_words[0][15:0])) begin
        packet_start.push_back(packet_data.size());
        packet_size.push_back(open_words.size());
        packet_time.push_back($realtime);
        foreach (open_words[i]) begin
          packet_data.push_back(open_words[i]);
        end
        open_words.delete();
      end
      if (result_budget > 0) begin
        result_budget--;
      end
    end
    offer_waiting = fab_rst_n && res_valid && !res_ready;
    offer_word = res_data;
    if (res_ready && result_budget == 0) begin
      ready_fell = $realtime;
    end
    res_ready <= (result_budget != 0);
  end

  // A fabric reset ends the packet being received.
  always @(negedge fab_rst_n) begin
    offer_waiting = 1'b0;
    if (open_words.size() != 0) begin
      cut_sizes.push_back(open_words.size());
      open_words.delete();
    end
  end

  // PACKETS
  function automatic logic [31:0] packet_word(input int index, input int word);
    return packet_data[packet_start[index] + word];
  endfunction

  function automatic logic [31:0] result_header(input int channel);
    return {RESULT_PACKET, 4'(channel), 8'h00, 16'(RESULT_LENGTH)};
  endfunction

  function automatic string packet_name(input int index);
    logic [31:0] head;
    head = packet_word(index, 0);
    case (head[31:28])
      RESULT_PACKET: return $sformatf("RESULT ch%0d (%0d words)", head[27:24], packet_size[index]);
      STATUS_PACKET: return "STATUS";
      ERROR_PACKET:  return $sformatf("ERROR code %0d", head[23:16]);
      default:       return $sformatf("header %08h", head);
    endcase
  endfunction

  function automatic string packet_list(input int first);
    string text;
    text = "";
    for (int i = first; i < packet_size.size(); i++) begin
      text = {text, (i == first) ? "" : ", ", packet_name(i)};
    end
    return (text == "") ? "none" : text;
  endfunction

  function automatic bit is_type(input int index, input logic [3:0] kind);
    logic [31:0] head;
    head = packet_word(index, 0);
    return head[31:28] == kind;
  endfunction

  task automatic clear_packets();
    open_words.delete();
    packet_data.delete();
    packet_start.delete();
    packet_size.delete();
    packet_time.delete();
    cut_sizes.delete();
  endtask

  // Every ERROR packet from the first one given is a failure.
  task automatic check_no_error(input int first, input string step);
    for (int i = first; i < packet_size.size(); i++) begin
      if (is_type(i, ERROR_PACKET)) begin
        fail($sformatf("%s: %s, count %0d", step, packet_name(i), packet_word(i, 1)));
      end
    end
  endtask

  // A RESULT packet as the specification frames it
  task automatic check_result(input int index, input int channel, input string step);
    logic [31:0] last;
    if (packet_size[index] != PACKET_WORDS || packet_word(index, 0) !== result_header(channel)) begin
      fail($sformatf("%s: packet %s with header %08h, expected a RESULT of channel %0d", step, packet_name(index),
                     packet_word(index, 0), channel));
      return;
    end
    last = packet_word(index, RESULT_LENGTH);
    if (last[31:16] != 16'd0) begin
      fail($sformatf("%s: bin 1024 word %08h", step, last));
    end
  endtask

  // HOST TASKS
  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(input string step);
    int waited;
    waited = 0;
    while (host_queue.size() != 0 && waited < 20000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (host_queue.size() != 0) begin
      fail($sformatf("%s: %0d command words never taken", step, host_queue.size()));
      host_queue.delete();
    end
  endtask

  // Asks for a STATUS packet and waits for it.
  task automatic request_status(output logic [31:0] word0, output logic [31:0] word1, output bit found);
    int first;
    int waited;
    first = packet_size.size();
    found = 1'b0;
    word0 = 'x;
    word1 = 'x;
    send(header(STATUS, 8'h00, 16'd0));
    waited = 0;
    while (!found && waited < STATUS_WAIT) begin
      @(posedge fab_clk);
      waited++;
      for (int i = first; i < packet_size.size(); i++) begin
        if (!found && is_type(i, STATUS_PACKET) && packet_size[i] == 3) begin
          found = 1'b1;
          word0 = packet_word(i, 1);
          word1 = packet_word(i, 2);
        end
      end
    end
  endtask

  task automatic reset_both();
    @(posedge fab_clk);
    #2.7;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_cycles(20);
    checking = 1'b1;
  endtask

  function automatic logic [31:0] twiddle_word(input int k);
    real angle;
    int  cosine;
    int  sine;
    angle = 2.0 * 3.141592653589793 * real'(k) / 2048.0;
    cosine = int'($floor(32767.0 * $cos(angle) + 0.5));
    sine = int'($floor(32767.0 * $sin(angle) + 0.5));
    return {cosine[15:0], sine[15:0]};
  endfunction

  // Both resets, both tables, DELAY, INTERVAL and CONTROL in the main role
  task automatic prepare(input logic [3:0] mask, input int shots_code);
    logic [31:0] word0;
    logic [31:0] word1;
    bit          found;

    reset_both();
    clear_packets();
    send(header(TWIDDLE_LOAD, 8'h00, 16'(TWIDDLE_WORDS)));
    for (int k = 0; k < TWIDDLE_WORDS; k++) begin
      send(twiddle_word(k));
    end
    send(header(REF_LOAD, 8'h00, 16'(REFERENCE_WORDS)));
    for (int k = 0; k < REFERENCE_WORDS; k++) begin
      send({16'd16384, 16'd0});
    end
    send_register(DELAY, CAPTURE_DELAY);
    send_register(INTERVAL, SHOT_INTERVAL);
    send_register(CONTROL, control_word(0, 0, int'(mask), shots_code));
    request_status(word0, word1, found);
    if (!found) begin
      fail($sformatf("setup: no STATUS reply, packets %s", packet_list(0)));
    end else if (word0[2:0] != 3'd0 || word0[8:4] != {1'b0, mask} || word0[10:9] != 2'b11) begin
      fail($sformatf("setup: status word 0 %08h, expected idle, mask %b and both tables valid", word0, mask));
    end
    check_no_error(0, "setup");
    clear_packets();
  endtask

  // Takes words until the host's budget is spent.
  task automatic take_until_budget(input string step);
    int waited;
    waited = 0;
    while (result_budget != 0 && waited < RESULT_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (result_budget != 0) begin
      fail($sformatf("%s: %0d words still to take after %0d core cycles, packets %s", step, result_budget,
                     RESULT_WAIT, packet_list(0)));
    end
  endtask

  // CASE ABORT_IDLE
  // The second channel's packet is complete in the other buffer while the
  // first one waits on res_ready. The measurement has then ended, and an
  // ABORT must leave that packet alone.
  task automatic abort_idle_run(input logic [3:0] mask, input int shots_code, output string detail);
    logic [31:0] word0;
    realtime     abort_taken;
    realtime     raised;
    int          waited;
    int          status_index;
    int          results;
    int          errors_before;
    int          channels [$];

    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        channels.push_back(channel);
      end
    end
    run_label = $sformatf("mask %b n %0d", mask, shots_code);
    errors_before = reasons.size();
    detail = "";

    prepare(mask, shots_code);
    result_budget = 4;
    send(header(START, 8'h00, 16'd0));
    take_until_budget("first RESULT packet");
    if (reasons.size() != errors_before) return;
    if (packet_size.size() != 0 || open_words.size() != 4 || open_words[0] !== result_header(channels[0])) begin
      fail($sformatf("first words taken are not a RESULT header of channel %0d and 3 payload words: %s, header %08h",
                     channels[0], packet_list(0), (open_words.size() != 0) ? open_words[0] : 32'hx));
      return;
    end

    core_cycles(6000);
    send_register(DELAY, CAPTURE_DELAY + 32'd1);
    send(header(ABORT, 8'h00, 16'd0));
    wait_sent("REG_WRITE and ABORT");
    abort_taken = last_take_time;

    core_cycles(200);
    result_budget = -1;
    raised = $realtime;
    send(header(STATUS, 8'h00, 16'd0));

    // Rest of the first packet, the STATUS reply at its boundary, then the
    // second packet. The second packet may be missing, so the wait is bounded.
    waited = 0;
    while (packet_size.size() < 3 && waited < 4 * STATUS_WAIT) begin
      @(posedge fab_clk);
      waited++;
    end
    fab_cycles(QUIET_CYCLES);

    foreach (packet_size[i]) begin
      if (is_type(i, ERROR_PACKET) && packet_word(i, 0) === header(ERROR_PACKET, 8'(BUSY), 16'd1)) begin
        fail("REG_WRITE of DELAY refused with BUSY, so the measurement had not ended before the ABORT");
      end
    end
    check_no_error(0, "after the ABORT");
    results = 0;
    status_index = -1;
    foreach (packet_size[i]) begin
      if (is_type(i, RESULT_PACKET)) begin
        results++;
      end
      if (is_type(i, STATUS_PACKET) && status_index < 0) begin
        status_index = i;
      end
    end

    if (packet_size.size() == 0) begin
      fail("first RESULT packet never completed");
      return;
    end
    check_result(0, channels[0], "first packet");
    if (results < 2) begin
      fail($sformatf("RESULT packet of channel %0d never came after the ABORT at idle, stream %s", channels[1],
                     packet_list(0)));
    end
    if (packet_size.size() != 3 || status_index != 1 || !is_type(2, RESULT_PACKET)) begin
      fail($sformatf("stream is %s, expected RESULT ch%0d, STATUS, RESULT ch%0d", packet_list(0), channels[0],
                     channels[1]));
    end else begin
      check_result(2, channels[1], "second packet");
    end
    if (status_index >= 0) begin
      word0 = packet_word(status_index, 1);
      if (word0[2:0] != 3'd0 || word0[12] != 1'b0 || word0[7:4] != mask) begin
        fail($sformatf("status word 0 %08h, expected state 0, mask %b and bit 12 clear", word0, mask));
      end
    end else begin
      fail("no STATUS reply");
    end
    if (cut_sizes.size() != 0) begin
      fail("packet cut without a fabric reset");
    end

    detail = $sformatf("%s: %s, status word 0 %08h", run_label, packet_list(0), word0);
  endtask

  task automatic case_abort_idle(output string detail);
    string run_detail;
    abort_idle_run(4'b0011, 0, run_detail);
    detail = run_detail;
    abort_idle_run(4'b1100, 1, run_detail);
    detail = {detail, "; ", run_detail};
    abort_idle_run(4'b0011, 2, run_detail);
    detail = {detail, "; ", run_detail};
  endtask

  // CASE FAB_RESET_LAST
  // The host takes all but the last words of the first packet, stalls with
  // the next word offered, and the fabric side is reset.
  task automatic fab_reset_run(input logic [3:0] mask, input int left, input int stall, output string detail);
    logic [31:0] first_words [$];
    logic [31:0] word0;
    logic [31:0] word1;
    bit          found;
    int          channels [$];
    int          waited;
    int          errors_before;
    int          mismatches;
    int          first_mismatch;
    realtime     released;
    realtime     done;
    bit          distinct [logic [31:0]];

    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        channels.push_back(channel);
      end
    end

    run_label = $sformatf("stall %0d", stall);
    errors_before = reasons.size();
    detail = "";

    prepare(mask, 0);
    result_budget = PACKET_WORDS - left;
    send(header(START, 8'h00, 16'd0));
    take_until_budget("first RESULT packet");
    if (reasons.size() != errors_before) return;
    if (packet_size.size() != 0 || open_words[0] !== result_header(channels[0])) begin
      fail($sformatf("first words taken are not one RESULT packet of channel %0d: %s, header %08h", channels[0],
                     packet_list(0), open_words[0]));
      return;
    end
    first_words = open_words;

    // STALL
    waited = 0;
    while (!(res_valid && !res_ready) && waited < 200) begin
      @(posedge fab_clk);
      waited++;
    end
    if (!(res_valid && !res_ready)) begin
      fail("next word of the packet never offered");
      return;
    end
    first_words.push_back(res_data);
    while ($realtime - ready_fell < FAB_PERIOD * real'(stall)) begin
      @(posedge fab_clk);
    end
    if (!(res_valid && res_data === first_words[PACKET_WORDS - left])) begin
      fail("offered word not held through the stall");
    end

    // FABRIC RESET
    #(1.0 + 8.0 * real'($urandom_range(0, 1000)) / 1000.0);
    fab_rst_n = 1'b0;
    #(RESET_LENGTH + 5.0 * real'($urandom_range(0, 1000)) / 1000.0);
    fab_rst_n = 1'b1;
    released = $realtime;
    result_budget = -1;

    waited = 0;
    while (packet_size.size() < channels.size() && waited < RESULT_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    done = $realtime;
    fab_cycles(QUIET_CYCLES);

    // RESENT PACKET
    if (packet_size.size() == 0) begin
      fail($sformatf("channel %0d not sent again, no packet within %0d core cycles after the fabric reset",
                     channels[0], RESULT_WAIT));
    end else if (packet_word(0, 0) !== first_words[0]) begin
      fail($sformatf("first packet after the fabric reset is %s, not channel %0d sent again", packet_name(0),
                     channels[0]));
    end else if (packet_size[0] != PACKET_WORDS) begin
      fail($sformatf("packet sent again has %0d words", packet_size[0]));
    end else begin
      mismatches = 0;
      first_mismatch = -1;
      foreach (first_words[i]) begin
        if (packet_word(0, i) !== first_words[i]) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = i;
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("packet sent again differs in %0d of %0d words, first at word %0d: %08h, first offered %08h",
                       mismatches, first_words.size(), first_mismatch, packet_word(0, first_mismatch),
                       first_words[first_mismatch]));
      end
      check_result(0, channels[0], "packet sent again");
    end

    // REST OF THE MEASUREMENT
    if (packet_size.size() < channels.size()) begin
      fail($sformatf("%0d of %0d RESULT packets within %0d core cycles after the fabric reset, stream %s",
                     packet_size.size(), channels.size(), RESULT_WAIT, packet_list(0)));
    end
    for (int i = 1; i < packet_size.size() && i < channels.size(); i++) begin
      check_result(i, channels[i], $sformatf("packet %0d after the fabric reset", i));
    end
    if (packet_size.size() > channels.size()) begin
      fail($sformatf("more packets than enabled channels: %s", packet_list(0)));
    end
    if (cut_sizes.size() != 1 || cut_sizes[0] != PACKET_WORDS - left) begin
      fail($sformatf("%0d packets cut by the reset, expected one of %0d words taken", cut_sizes.size(),
                     PACKET_WORDS - left));
    end
    check_no_error(0, "after the fabric reset");

    // IDLE AGAIN
    request_status(word0, word1, found);
    if (!found) begin
      fail("no STATUS reply after the measurement");
    end else if (word0[2:0] != 3'd0 || word0[12] != 1'b0) begin
      fail($sformatf("status word 0 %08h after the measurement", word0));
    end

    for (int i = 1; i < PACKET_WORDS && packet_size.size() != 0; i++) begin
      distinct[packet_word(0, i)] = 1'b1;
    end
    detail = $sformatf("%s: %s, %0d distinct payload words, last packet %.0f ns after the release", run_label,
                       (left == 1) ? "last word offered" : $sformatf("%0d words left", left), distinct.num(),
                       done - released);
  endtask

  // Three runs each, at the shortest, a random and the longest stall
  task automatic case_fab_reset(input logic [3:0] mask, input int left, output string detail);
    string run_detail;
    fab_reset_run(mask, left, 20, run_detail);
    detail = run_detail;
    fab_reset_run(mask, left, $urandom_range(21, 219), run_detail);
    detail = {detail, "; ", run_detail};
    fab_reset_run(mask, left, 220, run_detail);
    detail = {detail, "; ", run_detail};
  endtask

  // CASE FAB_RESET_TAKEN
  // The host takes the whole first packet, res_ready falls after the edge
  // that takes its last word, and a minimum-length fabric reset follows at
  // one of seven points after that edge. The packet is complete, so the rest
  // of the stream holds each later channel once and channel 0 never again.
  // The core clock gates take their enables while core_clk is low, so the
  // points sit on both sides of the first falling as well as the first
  // rising core edge after the take.
  localparam realtime TAKEN_EARLIEST = 0.25;   // from the take edge
  localparam realtime TAKEN_MARGIN = 0.1;      // from a core edge
  localparam int      TAKEN_POINTS = 7;

  function automatic realtime next_core_rise(input realtime at);
    realtime period;
    period = 2.0 * CORE_HALF;
    return CORE_FIRST_EDGE + period * ($floor((at - CORE_FIRST_EDGE) / period) + 1.0);
  endfunction

  function automatic realtime next_core_fall(input realtime at);
    realtime rise;
    rise = next_core_rise(at);
    return (rise - CORE_HALF > at) ? rise - CORE_HALF : rise + CORE_HALF;
  endfunction

  function automatic string taken_point_name(input int point);
    case (point)
      0:       return "take +0.25 ns";
      1:       return "before the first core fall";
      2:       return "after the first core fall";
      3:       return "before the first core rise";
      4:       return "after the first core rise";
      5:       return "second fabric cycle";
      default: return "third fabric cycle";
    endcase
  endfunction

  // A core edge can lie within 0.25 ns of the take, and a point before it
  // then falls 0.25 ns after the take.
  function automatic realtime taken_reset_offset(input int point, input realtime first_fall,
                                                 input realtime first_rise);
    realtime offset;
    case (point)
      0:       offset = TAKEN_EARLIEST;
      1:       offset = first_fall - TAKEN_MARGIN;
      2:       offset = first_fall + TAKEN_MARGIN;
      3:       offset = first_rise - TAKEN_MARGIN;
      4:       offset = first_rise + TAKEN_MARGIN;
      default: offset = FAB_PERIOD * real'(point - 4) + TAKEN_EARLIEST;
    endcase
    return (offset < TAKEN_EARLIEST) ? TAKEN_EARLIEST : offset;
  endfunction

  task automatic fab_reset_taken_run(input logic [3:0] mask, input int point, output string detail);
    logic [31:0] word0;
    logic [31:0] word1;
    bit          found;
    int          channels [$];
    logic [31:0] head;
    int          copies [16];
    int          waited;
    int          errors_before;
    int          before_status;
    realtime     take;
    realtime     first_fall;
    realtime     first_rise;
    realtime     offset;
    string       expected;

    for (int channel = 0; channel < 4; channel++) begin
      if (mask[channel]) begin
        channels.push_back(channel);
      end
    end
    foreach (copies[channel]) begin
      copies[channel] = 0;
    end

    run_label = $sformatf("mask %b, %s", mask, taken_point_name(point));
    errors_before = reasons.size();
    detail = "";

    // WHOLE FIRST PACKET
    prepare(mask, 0);
    result_budget = PACKET_WORDS;
    send(header(START, 8'h00, 16'd0));
    fork
      wait (result_budget == 0);
      core_cycles(RESULT_WAIT);
    join_any
    disable fork;
    if (result_budget != 0) begin
      fail($sformatf("first RESULT packet: %0d words still to take after %0d core cycles, packets %s", result_budget,
                     RESULT_WAIT, packet_list(0)));
      return;
    end
    take = $realtime;
    if (packet_size.size() != 1 || open_words.size() != 0) begin
      fail($sformatf("words taken are not one whole packet: %s, %0d words open", packet_list(0), open_words.size()));
      return;
    end
    check_result(0, channels[0], "first packet");
    if (reasons.size() != errors_before) return;

    // FABRIC RESET
    first_fall = next_core_fall(take) - take;
    first_rise = next_core_rise(take) - take;
    offset = taken_reset_offset(point, first_fall, first_rise);
    #offset;
    fab_rst_n = 1'b0;
    $display("%t %s: fab_rst_n falls %.3f ns after the take, the first core fall and rise %.3f and %.3f ns after it",
             $realtime, run_label, offset, first_fall, first_rise);
    #RESET_LENGTH;
    fab_rst_n = 1'b1;
    result_budget = -1;

    waited = 0;
    while (packet_size.size() < channels.size() && waited < RESULT_WAIT) begin
      @(posedge core_clk);
      waited++;
    end
    fab_cycles(QUIET_CYCLES);

    // SECOND COPIES
    foreach (packet_size[i]) begin
      head = packet_word(i, 0);
      if (head[31:28] == RESULT_PACKET) begin
        copies[head[27:24]]++;
      end
    end
    foreach (copies[channel]) begin
      if (copies[channel] > 1) begin
        fail($sformatf("RESULT packet of channel %0d sent a second time after the fabric reset, stream %s", channel,
                       packet_list(0)));
      end
    end

    // REST OF THE MEASUREMENT
    expected = "";
    foreach (channels[i]) begin
      expected = {expected, (i == 0) ? "" : ", ", $sformatf("ch%0d", channels[i])};
    end
    if (packet_size.size() != channels.size()) begin
      fail($sformatf("stream is %s, expected one RESULT packet each of %s", packet_list(0), expected));
    end
    for (int i = 1; i < packet_size.size() && i < channels.size(); i++) begin
      check_result(i, channels[i], $sformatf("packet %0d", i));
    end
    if (cut_sizes.size() != 0) begin
      fail($sformatf("%0d packets cut by the fabric reset, the first after %0d words", cut_sizes.size(),
                     cut_sizes[0]));
    end
    check_no_error(0, "after the fabric reset");

    // IDLE AGAIN
    before_status = packet_size.size();
    request_status(word0, word1, found);
    if (!found) begin
      fail($sformatf("no STATUS reply after the measurement, stream %s", packet_list(before_status)));
    end else if (word0[2:0] != 3'd0 || word0[12] != 1'b0 || word0[7:4] != mask) begin
      fail($sformatf("status word 0 %08h after the measurement, expected idle, mask %b and bit 12 clear", word0,
                     mask));
    end else if (packet_size.size() != before_status + 1) begin
      fail($sformatf("packets besides the STATUS reply: %s", packet_list(before_status)));
    end

    detail = $sformatf("%s: reset at take +%.3f ns, first core fall +%.3f ns, rise +%.3f ns, %s", run_label, offset,
                       first_fall, first_rise, packet_list(0));
  endtask

  task automatic case_fab_reset_taken(input logic [3:0] mask, output string detail);
    string run_detail;
    for (int point = 0; point < TAKEN_POINTS; point++) begin
      fab_reset_taken_run(mask, point, run_detail);
      detail = (point == 0) ? run_detail : {detail, "; ", run_detail};
    end
  endtask

  // CASE CORE_RESET_CMD
  // The host streams REG_WRITEs while core_rst_n falls at a point of a
  // fabric cycle that moves from reset to reset.
  function automatic realtime core_edge_distance(input realtime at);
    real phase;
    phase = (at - CORE_FIRST_EDGE) - CORE_HALF * $floor((at - CORE_FIRST_EDGE) / CORE_HALF);
    return (phase < CORE_HALF - phase) ? phase : CORE_HALF - phase;
  endfunction

  task automatic case_core_reset_cmd(output string detail);
    logic [31:0] word0;
    logic [31:0] word1;
    bit          found;
    int          taken_before;
    int          cut_reports;
    int          first_take_worst;
    int          edges;
    int          counts [CORE_RESETS];
    realtime     offset;
    realtime     released;
    string       per_reset;
    string       main_reason;

    reset_both();
    clear_packets();
    stream_on = 1'b1;
    fab_cycles(50);
    first_take_worst = 0;

    for (int r = 0; r < CORE_RESETS; r++) begin
      fab_cycles($urandom_range(20, 40));

      // ASSERTION
      offset = 0.5 + (real'(r) + real'($urandom_range(0, 1000)) / 1000.0) * 9.0 / real'(CORE_RESETS);
      if (core_edge_distance($realtime + offset) < 0.1) begin
        offset += 0.2;
      end
      taken_before = taken_in_reset;
      #offset;
      core_rst_n = 1'b0;
      $display("%t core reset %0d falls %.3f ns after a fabric edge", $realtime, r, offset);
      #(RESET_LENGTH + 5.0 * real'($urandom_range(0, 1000)) / 1000.0);
      core_rst_n = 1'b1;
      released = $realtime;

      // RELEASE
      edges = 0;
      while (last_take_time <= released && edges < 50) begin
        @(posedge fab_clk);
        edges++;
      end
      if (last_take_time <= released) begin
        fail($sformatf("reset %0d: no word taken in 50 fabric cycles after the release", r));
      end else if (edges > FIRST_TAKE_LIMIT) begin
        fail($sformatf("reset %0d: first word taken %0d fabric cycles after the release", r, edges));
      end
      if (edges > first_take_worst) begin
        first_take_worst = edges;
      end
      counts[r] = taken_in_reset - taken_before;

      // BACK IN SERVICE
      fab_cycles(40);
      send_register(CONTROL, control_word(0, 0, r % 15 + 1, 0));
      request_status(word0, word1, found);
      if (!found) begin
        fail($sformatf("reset %0d: no STATUS reply, stream %s", r, packet_list(0)));
      end else if (word0 != {24'h0, 4'(r % 15 + 1), 4'h0} || word1 != 32'd0) begin
        fail($sformatf("reset %0d: status %08h %08h, expected %08h 00000000", r, word0, word1,
                       {24'h0, 4'(r % 15 + 1), 4'h0}));
      end
    end
    stream_on = 1'b0;
    wait_sent("end of the stream");
    fab_cycles(200);

    // REPLIES
    // A reset that cuts a command gives one CUT report, and nothing else
    // may come but the STATUS replies.
    cut_reports = 0;
    foreach (packet_size[i]) begin
      if (packet_word(i, 0) === header(ERROR_PACKET, 8'(CUT), 16'd1)) begin
        cut_reports += int'(packet_word(i, 1));
      end else if (!is_type(i, STATUS_PACKET)) begin
        fail($sformatf("unexpected packet %s", packet_name(i)));
      end
    end
    if (cut_reports > CORE_RESETS) begin
      fail($sformatf("%0d CUT reports for %0d resets", cut_reports, CORE_RESETS));
    end
    if (open_words.size() != 0) begin
      fail("result packet left incomplete");
    end

    per_reset = "";
    foreach (counts[r]) begin
      per_reset = {per_reset, (r == 0) ? "" : " ", $sformatf("%0d", counts[r])};
    end
    if (taken_in_reset != 0) begin
      fail($sformatf("%0d words taken after core_rst_n fell (per reset: %s), %0d of them with core_rst_n low, the last %.3f ns after the fall",
                     taken_in_reset, per_reset, taken_port_low, latest_after_fall));
      main_reason = reasons.pop_back();
      reasons.push_front(main_reason);
    end
    detail = $sformatf("%0d resets, %0d words taken in reset (per reset: %s), first word after a release within %0d fabric cycles, %0d CUT reports, %0d words taken in all",
                       CORE_RESETS, taken_in_reset, per_reset, first_take_worst, cut_reports, taken_total);
  endtask

  // MAIN
  string detail = "";

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    for (int pair = 0; pair < 4; pair++) begin
      adc_pair[pair] = '0;
    end

    // The design's assertions wait for the first reset, because a reset
    // stage that starts high from a random state lets them see that state
    // at the first core edge.
    $assertoff;
    #0.5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_cycles(20);
    $asserton;

    case (case_name)
      "abort_idle":            case_abort_idle(detail);
      "fab_reset_last":        case_fab_reset(4'b0001, 1, detail);
      "fab_reset_last4":       case_fab_reset(4'b1111, 1, detail);
      "fab_reset_before_last": case_fab_reset(4'b0001, 2, detail);
      "fab_reset_taken":       case_fab_reset_taken(4'b0001, detail);
      "fab_reset_taken2":      case_fab_reset_taken(4'b0011, detail);
      "fab_reset_taken4":      case_fab_reset_taken(4'b1111, detail);
      "core_reset_cmd":        case_core_reset_cmd(detail);
      default:                 fail("unknown case, give +case=NAME");
    endcase

    if (detail != "") begin
      $display("%t case %s: %s", $realtime, case_name, detail);
    end
    if (reasons.size() != 0) begin
      $display("FAIL case %s: %s%s", case_name, reasons[0],
               (reasons.size() > 1) ? $sformatf(" (and %0d more)", reasons.size() - 1) : "");
      $fatal(1, "%0d errors", reasons.size());
    end
    $display("PASS case %s %s", case_name, detail);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL case %s: watchdog at 20 ms of simulated time", case_name);
    $fatal(1, "time-out");
  end

endmodule
