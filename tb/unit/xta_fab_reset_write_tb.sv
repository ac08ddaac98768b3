`timescale 1ns / 1fs

module xta_fab_reset_write_tb;

  // CLOCKS
  // The first core edge falls 0.15625 ns after a fabric edge, so every core
  // edge lies halfway between two points of the 0.3125 ns grid on which the
  // fabric edges and the reset assertions stand. No event of the bench then
  // comes within 0.156 ns of a core edge.
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    #1.25;
    forever #3.90625 core_clk = ~core_clk;
  end

  always #5.0 fab_clk = ~fab_clk;

  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime FAB_FIRST_EDGE = 5.0;
  localparam realtime RESET_LENGTH = 160.0;   // 16 cycles of each clock
  localparam realtime RESET_DELAY = 1.25;     // assertion after a fabric edge, early and late in the cycle
  localparam realtime RESET_DELAY_LATE = 8.75;
  localparam int      BEAT = 25;              // fabric cycles before the phase repeats
  localparam int      FIRST_OFFSET = -2;
  localparam int      LAST_OFFSET = 6;
  localparam int      OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int      FIRST_TAKE_LIMIT = 8;   // fabric cycles from a release to the first word taken

  // COMMANDS
  localparam logic [31:0] WRITE_CONTROL = {4'd1, 4'd0, 8'h00, 16'd1};
  localparam logic [31:0] STATUS = {4'd6, 4'd0, 8'h00, 16'd0};
  localparam logic [31:0] STATUS_REPLY = {4'd9, 4'd0, 8'h00, 16'd2};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
  localparam logic [31:0] CONTROL_LOW = 32'h0000_0259;    // pair 1, FIRE_LOW, mask 5, 4 shots
  localparam logic [31:0] CONTROL_HIGH = 32'h0000_03A2;   // pair 2, mask A, 8 shots

  // DEVICE UNDER TEST
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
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
    .adc_pair0   (48'd0),
    .adc_pair1   (48'd0),
    .adc_pair2   (48'd0),
    .adc_pair3   (48'd0),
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

  // BOOKKEEPING
  int    errors = 0;
  bit    checking = 1'b0;
  string where = "start";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("%t ERROR [%s] %s", $realtime, where, message);
    end
  endtask

  function automatic int fab_index(input realtime edge_time);
    return int'((edge_time - FAB_FIRST_EDGE) / FAB_PERIOD);
  endfunction

  // RESET TRACKING
  // The fabric logic stays in reset until the second fab_clk edge after
  // fab_rst_n rises, and the core logic until the third core_clk edge. The
  // fabric side sees a core reset within three of its own cycles.
  bit fab_held = 1'b0;
  bit core_held = 1'b0;
  int fab_release_edges = 0;
  int core_release_edges = 0;
  int core_reset_age = 0;

  always @(negedge fab_rst_n) begin
    fab_held = 1'b1;
    fab_release_edges = 0;
  end

  always @(negedge core_rst_n) begin
    core_held = 1'b1;
    core_release_edges = 0;
    core_reset_age = 0;
  end

  realtime core_edges [$];

  always @(posedge core_clk) begin
    core_edges.push_back($realtime);
    if (core_held && core_rst_n) begin
      core_release_edges++;
      if (core_release_edges == 3) begin
        core_held = 1'b0;
      end
    end
  end

  // HOST AND PORT MONITOR
  // Every word the port takes is logged with its edge. The host offers the
  // front of its queue, which the reset sequence replaces in mid-reset.
  logic [31:0] host_queue [$];
  realtime     take_time [$];
  logic [31:0] take_word [$];
  realtime     result_time [$];
  logic [31:0] result_word [$];

  always @(posedge fab_clk) begin
    if (checking) begin
      if ($isunknown({cmd_ready, res_valid})) begin
        fail("handshake output unknown");
      end
      if (fab_held && cmd_ready) begin
        fail("cmd_ready high while the fabric logic is in reset");
      end
      if (core_held && core_reset_age >= 3 && cmd_ready) begin
        fail("cmd_ready high while the core logic is in reset");
      end
      if (fab_held && res_valid) begin
        fail("res_valid high while the fabric logic is in reset");
      end
    end

    if (cmd_valid && cmd_ready) begin
      take_time.push_back($realtime);
      take_word.push_back(cmd_data);
      void'(host_queue.pop_front());
    end
    if (res_valid && res_ready) begin
      result_time.push_back($realtime);
      result_word.push_back(res_data);
    end

    if (host_queue.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd_data  <= host_queue[0];
    end else begin
      cmd_valid <= 1'b0;
    end

    if (core_held) begin
      core_reset_age++;
    end
    if (fab_held && fab_rst_n) begin
      fab_release_edges++;
      if (fab_release_edges == 2) begin
        fab_held = 1'b0;
      end
    end
  end

  // The fabric reset clears cmd_ready asynchronously, so it is also checked
  // between edges.
  always @(negedge fab_clk) begin
    if (checking && !fab_rst_n && cmd_ready !== 1'b0) begin
      fail("cmd_ready not low in the middle of a fabric reset");
    end
  end

  // FIRE STROBE MONITOR
  // At idle all four bits rest at one level, so any other value is a glitch.
  int      fire_changes = 0;
  realtime fire_change_time = 0.0;

  always @(pulse_fire or pulse_phase) begin
    if (checking) begin
      if (pulse_fire !== 4'b0000 && pulse_fire !== 4'b1111) begin
        fail($sformatf("pulse_fire %b at idle", pulse_fire));
      end
      if (pulse_phase !== 1'b0) begin
        fail($sformatf("pulse_phase %b at idle", pulse_phase));
      end
    end
  end

  always @(pulse_fire) begin
    fire_changes++;
    fire_change_time = $realtime;
  end

  // HOST TASKS
  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic send(input logic [31:0] word);
    host_queue.push_back(word);
  endtask

  // Waits for a STATUS reply and returns its words.
  task automatic get_status(output logic [31:0] word0, output logic [31:0] word1, output realtime header_time);
    int waited;
    waited = 0;
    while (result_word.size() < 3 && waited < 200) begin
      @(posedge fab_clk);
      waited++;
    end
    word0 = 'x;
    word1 = 'x;
    header_time = 0.0;
    if (result_word.size() < 3) begin
      fail($sformatf("STATUS reply missing, %0d result words came", result_word.size()));
      result_word.delete();
      result_time.delete();
      return;
    end
    if (result_word[0] !== STATUS_REPLY) begin
      fail($sformatf("first packet after the reset has header %08h, not STATUS", result_word[0]));
    end
    header_time = result_time[0];
    void'(result_time.pop_front());
    void'(result_word.pop_front());
    word0 = result_word.pop_front();
    word1 = result_word.pop_front();
    void'(result_time.pop_front());
    void'(result_time.pop_front());
  endtask

  task automatic expect_quiet(input int cycles);
    fab_cycles(cycles);
    if (result_word.size() != 0) begin
      fail($sformatf("%0d more result words, first %08h", result_word.size(), result_word[0]));
    end
    result_word.delete();
    result_time.delete();
  endtask

  // The STATUS after a reset is offered from the middle of the reset, so the
  // port must take it at the first edge it may and serve it.
  task automatic check_first_take(input realtime released);
    int index;
    index = -1;
    foreach (take_time[i]) begin
      if (index < 0 && take_time[i] > released) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail("no word taken after the reset");
    end else begin
      if (take_word[index] !== STATUS) begin
        fail($sformatf("first word after the reset is %08h, not STATUS", take_word[index]));
      end
      if (take_time[index] - released > FIRST_TAKE_LIMIT * FAB_PERIOD) begin
        fail($sformatf("first word taken %.3f ns after the release", take_time[index] - released));
      end
    end
  endtask

  // Fields of status word 0 that CONTROL sets: role, mask and FIRE_LOW
  function automatic logic [5:0] control_status(input logic [31:0] control);
    return {control[2], control[7:4], control[3]};
  endfunction

  function automatic logic [5:0] status_control(input logic [31:0] word0);
    return {word0[8], word0[7:4], word0[3]};
  endfunction

  task automatic check_idle_status(input logic [31:0] word0, input logic [31:0] word1);
    if (word0[2:0] != 3'd0 || word0[31:9] != '0) begin
      fail($sformatf("status word 0 %08h is not that of an idle block after a core reset", word0));
    end
    if (word1 != 32'd0) begin
      fail($sformatf("status word 1 %08h, errors or cycles counted", word1));
    end
  endtask

  function automatic string direction_name(input int direction);
    return (direction != 0) ? "1 to 0" : "0 to 1";
  endfunction

  function automatic string outcome_name(input bit written);
    return written ? "written" : "dropped";
  endfunction

  // CLEAN START
  // Both resets, the first access after them, then CONTROL at its old value.
  task automatic clean_start(input logic [31:0] control);
    logic [31:0] word0;
    logic [31:0] word1;
    realtime     header_time;
    realtime     released;

    @(posedge fab_clk);
    #RESET_DELAY;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #1.0;
    if (pulse_fire !== 4'b0000) begin
      fail($sformatf("pulse_fire %b 1 ns into a core reset", pulse_fire));
    end
    #(RESET_LENGTH / 2.0 - 1.0);
    host_queue.delete();
    send(STATUS);
    #(RESET_LENGTH / 2.0);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = $realtime;

    get_status(word0, word1, header_time);
    check_first_take(released);
    check_idle_status(word0, word1);
    if (status_control(word0) != 6'd0 || pulse_fire !== 4'b0000) begin
      fail($sformatf("after the core reset status word 0 is %08h and pulse_fire %b", word0, pulse_fire));
    end

    if (control != CONTROL_RESET) begin
      send(WRITE_CONTROL);
      send(control);
      send(STATUS);
      get_status(word0, word1, header_time);
      if (status_control(word0) != control_status(control) || pulse_fire !== {4{control[3]}}) begin
        fail($sformatf("setting CONTROL %08h gave status word 0 %08h and pulse_fire %b", control, word0, pulse_fire));
      end
    end
    expect_quiet(5);
  endtask

  // SWEEP
  int reach_edges = 3;        // core edges from the port's take to the core side
  real guard = 0.1;           // ns around a deciding core edge where the order is free
  int phase_step = 1;
  int cases = 0;
  int free_cases = 0;
  int failed_cases = 0;
  int outcomes [2][2][OFFSETS][2];   // direction, reset position, offset, written
  int dropped_in_flight [2];         // payload taken at the port, write dropped
  int written_in_reset [2];          // write took effect after the assertion
  real delay_min [2][OFFSETS][2];    // first core edge after the payload's take
  real delay_max [2][OFFSETS][2];

  task automatic sweep_case(input int phase, input int position, input int offset, input int direction);
    logic [31:0] old_control;
    logic [31:0] new_control;
    logic [31:0] word0;
    logic [31:0] word1;
    realtime     header_time;
    realtime     asserted;
    realtime     released;
    realtime     payload_time;
    realtime     reach;
    realtime     first_edge_delay;
    bit          payload_taken;
    bit          expect_new;
    bit          free;
    bit          is_new;
    bit          is_old;
    int          taken_before;
    int          seen;
    int          index;
    int          errors_before;

    old_control = (direction != 0) ? CONTROL_LOW : CONTROL_RESET;
    new_control = (direction != 0) ? CONTROL_HIGH : CONTROL_LOW;
    where = $sformatf("%s phase %0d offset %0d", direction_name(direction), phase, offset);
    if (position != 0) begin
      where = {where, " late"};
    end
    errors_before = errors;
    clean_start(old_control);

    // Align on edge -3. The host queues the write between edges -2 and -1,
    // so edge 0 takes the header and edge 1 the payload word.
    do begin
      @(posedge fab_clk);
    end while (fab_index($realtime) % BEAT != (phase + BEAT - 3) % BEAT);
    take_time.delete();
    take_word.delete();
    core_edges.delete();
    fire_changes = 0;

    fork
      begin
        repeat (2) @(negedge fab_clk);
        if (fab_rst_n) begin
          send(WRITE_CONTROL);
          send(new_control);
        end
      end
      begin
        repeat (offset + 3) @(posedge fab_clk);
        if (position != 0) begin
          #RESET_DELAY_LATE;
        end else begin
          #RESET_DELAY;
        end
        asserted = $realtime;
        fab_rst_n = 1'b0;
        #(RESET_LENGTH / 2.0);
        host_queue.delete();
        send(STATUS);
        #(RESET_LENGTH / 2.0);
        fab_rst_n = 1'b1;
        released = $realtime;
      end
    join

    get_status(word0, word1, header_time);
    check_first_take(released);
    check_idle_status(word0, word1);

    // RULE
    // The write takes effect when its payload word reached the core side
    // before the assertion, which is at the third core edge after the port
    // took it. A core edge within the guard of either event may fall on
    // either side of it in silicon, so such a case is free.
    taken_before = 0;
    foreach (take_time[i]) begin
      if (take_time[i] < asserted) begin
        taken_before++;
      end
    end
    if (taken_before > 2 || (taken_before >= 1 && take_word[0] !== WRITE_CONTROL)
        || (taken_before == 2 && take_word[1] !== new_control)) begin
      fail($sformatf("%0d words taken before the reset, first %08h", taken_before, take_word[0]));
    end
    payload_taken = (taken_before == 2);
    expect_new = 1'b0;
    free = 1'b0;
    reach = 0.0;
    if (payload_taken) begin
      payload_time = take_time[1];
      seen = 0;
      first_edge_delay = -1.0;
      foreach (core_edges[i]) begin
        if (core_edges[i] > payload_time - guard && core_edges[i] < payload_time + guard) begin
          free = 1'b1;
        end
        if (core_edges[i] > payload_time) begin
          seen++;
          if (seen == 1) begin
            first_edge_delay = core_edges[i] - payload_time;
          end
          if (seen == reach_edges) begin
            reach = core_edges[i];
          end
        end
      end
      if (seen < reach_edges) begin
        fail("too few core edges logged after the payload word");
      end
      expect_new = (reach < asserted);
      if (reach > asserted - guard && reach < asserted + guard) begin
        free = 1'b1;
      end
    end

    // OUTCOME
    is_new = (status_control(word0) == control_status(new_control));
    is_old = (status_control(word0) == control_status(old_control));
    if (!is_new && !is_old) begin
      fail($sformatf("status word 0 %08h is neither the old CONTROL %08h nor the new %08h", word0, old_control,
                     new_control));
    end
    if (pulse_fire !== {4{word0[3]}}) begin
      fail($sformatf("pulse_fire %b at idle with status FIRE_LOW %b", pulse_fire, word0[3]));
    end
    if (is_new) begin
      if (fire_changes != 1) begin
        fail($sformatf("pulse_fire changed %0d times for one write", fire_changes));
      end else if (!payload_taken || fire_change_time <= take_time[1]) begin
        fail("pulse_fire changed before the port took the payload word");
      end else if (fire_change_time >= header_time) begin
        fail("pulse_fire changed after the reply to the next command");
      end
    end else if (fire_changes != 0) begin
      fail($sformatf("pulse_fire changed %0d times, FIRE_LOW kept", fire_changes));
    end
    if (!free && is_new != expect_new) begin
      fail($sformatf("write %s, expected %s: payload taken %0d, core edge %0d after it at %.5f ns, reset at %.5f ns",
                     outcome_name(is_new), outcome_name(expect_new), payload_taken, reach_edges, reach, asserted));
    end

    cases++;
    if (free) begin
      free_cases++;
    end
    index = offset - FIRST_OFFSET;
    outcomes[direction][position][index][is_new]++;
    if (payload_taken) begin
      if (delay_min[position][index][is_new] < 0.0 || first_edge_delay < delay_min[position][index][is_new]) begin
        delay_min[position][index][is_new] = first_edge_delay;
      end
      if (first_edge_delay > delay_max[position][index][is_new]) begin
        delay_max[position][index][is_new] = first_edge_delay;
      end
    end
    if (is_new && fire_change_time > asserted) begin
      written_in_reset[direction]++;
    end
    if (!is_new && payload_taken) begin
      dropped_in_flight[direction]++;
    end
    expect_quiet(20);
    if (errors != errors_before) begin
      failed_cases++;
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("reach_edges=%d", reach_edges));
    void'($value$plusargs("guard_ns=%f", guard));
    void'($value$plusargs("phase_step=%d", phase_step));
    foreach (delay_min[i, j, k]) begin
      delay_min[i][j][k] = -1.0;
      delay_max[i][j][k] = -1.0;
    end

    #0.5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fab_cycles(20);
    checking = 1'b1;

    for (int phase = 0; phase < BEAT; phase += phase_step) begin
      for (int position = 0; position < 2; position++) begin
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          for (int direction = 0; direction < 2; direction++) begin
            sweep_case(phase, position, offset, direction);
          end
        end
      end
    end

    // SUMMARY
    where = "summary";
    for (int position = 0; position < 2; position++) begin
      $display("reset %.2f ns after the edge   0 to 1 dropped/written   1 to 0 dropped/written",
               (position != 0) ? RESET_DELAY_LATE : RESET_DELAY);
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        $display("  offset %2d                   %6d %3d            %6d %3d", offset,
                 outcomes[0][position][offset - FIRST_OFFSET][0], outcomes[0][position][offset - FIRST_OFFSET][1],
                 outcomes[1][position][offset - FIRST_OFFSET][0], outcomes[1][position][offset - FIRST_OFFSET][1]);
      end
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        for (int written = 0; written < 2; written++) begin
          if (delay_min[position][offset - FIRST_OFFSET][written] >= 0.0
              && delay_min[position][offset - FIRST_OFFSET][1 - written] >= 0.0) begin
            $display("  offset %0d %s with the first core edge %.3f to %.3f ns after the payload's take", offset,
                     (written != 0) ? "written" : "dropped", delay_min[position][offset - FIRST_OFFSET][written],
                     delay_max[position][offset - FIRST_OFFSET][written]);
          end
        end
      end
    end
    for (int direction = 0; direction < 2; direction++) begin
      $display("%s: %0d writes dropped with the payload word taken, %0d written after the assertion",
               direction_name(direction), dropped_in_flight[direction], written_in_reset[direction]);
      if (dropped_in_flight[direction] == 0 || written_in_reset[direction] == 0) begin
        fail("the sweep did not reach both sides of the rule");
      end
    end
    $display("%0d cases, %0d free, %0d failed, checker takes core edge %0d, %0d errors", cases, free_cases,
             failed_cases, reach_edges, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "time-out");
  end

endmodule
