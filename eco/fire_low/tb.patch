--- a/tb/xta_tb_pkg.sv
+++ b/tb/xta_tb_pkg.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] INTERVAL  = 8'h02;
   localparam logic [7:0] THRESHOLD = 8'h03;
   localparam logic [7:0] OFFSET0   = 8'h10;
+  localparam logic [31:0] FIRE_LOW = 32'h0000_0008;   // CONTROL bit 3
 
   // SIZES
   localparam logic [31:0] FILL_WORD = 32'h8000_8000;
--- a/tb/xta_tb.sv
+++ b/tb/xta_tb.sv
@@ -352,6 +352,17 @@
   bit      core_reset_seen = 1'b0;
   bit      fab_reset_seen = 1'b0;
 
+  // FIRE STROBE LEVEL
+  // fire_low is the level at which the bench expects pulse_fire to rest. An
+  // accepted write that changes FIRE_LOW sets fire_low_moving once its value
+  // word is taken, and pulse_fire must then take the other level on all four
+  // bits in one cycle, before the reply to the next command.
+  logic    fire_low = 1'b0;
+  bit      fire_low_moving = 1'b0;
+  int      fire_low_taken = 0;       // core cycle in which the value word was taken
+  int      fire_low_changed = 0;     // core cycle in which pulse_fire took the new level
+  logic [3:0] fire_active = 4'd0;    // bits of pulse_fire at their active level
+
   // A reset has acted once an edge of its own clock has passed with it low.
   always @(posedge core_clk)
     if (core_rst_n === 1'b0)
@@ -368,12 +379,15 @@
     int phase;
     int first_from;
     if (!fire_expected || fire_count >= fire_total) begin
-      fail($sformatf("pulse_fire %b outside the shots of a measurement (fire %0d of %0d)",
-                     pulse_fire, fire_count, fire_total));
+      fail($sformatf("pulse_fire %b outside the shots of a measurement (fire %0d of %0d, FIRE_LOW %b)",
+                     pulse_fire, fire_count, fire_total, fire_low));
       return;
     end
-    if (pulse_fire != (4'b0001 << fire_pair))
-      fail($sformatf("pulse_fire %b, driven pair is %0d", pulse_fire, fire_pair));
+    if (fire_low_moving)
+      fail($sformatf("shot %0d fired with pulse_fire %b before the write of FIRE_LOW = %b took effect",
+                     fire_count, pulse_fire, ~fire_low));
+    if (fire_active != (4'b0001 << fire_pair))
+      fail($sformatf("pulse_fire %b at FIRE_LOW %b, driven pair is %0d", pulse_fire, fire_low, fire_pair));
     phase = fire_count / fire_per_phase;
     if (pulse_phase !== phase[0])
       fail($sformatf("shot %0d fired with pulse_phase %b, phase %0d expected", fire_count, pulse_phase, phase));
@@ -398,21 +412,36 @@
   // bench away from the rising edge that the input register uses.
   always @(negedge core_clk) begin
     logic [191:0] word;
+
+    // A core reset clears FIRE_LOW asynchronously.
+    if (core_rst_n === 1'b0) begin
+      fire_low = 1'b0;
+      fire_low_moving = 1'b0;
+    end
+    if (fire_low_moving && pulse_fire === {4{~fire_low}}) begin
+      fire_low = ~fire_low;
+      fire_low_moving = 1'b0;
+      fire_low_changed = core_cycle;
+    end
+    fire_active = pulse_fire ^ {4{fire_low}};
+
     if (core_reset_seen && !finished) begin
       if ($isunknown(pulse_fire) || $isunknown(pulse_phase)) begin
         fail($sformatf("pulse_fire %b or pulse_phase %b unknown", pulse_fire, pulse_phase));
       end else begin
-        if (!$onehot0(pulse_fire))
-          fail($sformatf("pulse_fire %b is not one-hot", pulse_fire));
-        if (pulse_fire != 4'd0 && fire_before != 4'd0)
-          fail("pulse_fire high for two cycles");
-        if (pulse_fire != 4'd0)
+        if (!$onehot0(fire_active))
+          fail($sformatf("pulse_fire %b is not one-hot at FIRE_LOW %b", pulse_fire, fire_low));
+        if (fire_active != 4'd0 && fire_before != 4'd0)
+          fail($sformatf("pulse_fire at its active level for two cycles (FIRE_LOW %b)", fire_low));
+        if (fire_active != 4'd0)
           on_fire();
         else if (phase_hold && pulse_phase !== phase_value)
           fail("pulse_phase changed between two shots of one phase");
+        if (play_remote && pulse_phase !== 1'b0)
+          fail("pulse_phase high in the remote role");
       end
     end
-    fire_before = pulse_fire;
+    fire_before = fire_active;
 
     if (random_samples)
       word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
@@ -465,10 +494,24 @@
     cmd_offer(word, taken);
   endtask
 
+  // A CONTROL write that the bench sends at idle is taken, so a change of
+  // bit 3 must move pulse_fire. Writes that the bench expects to be refused
+  // go through control_write.
+  task automatic control_taken(input logic [31:0] value);
+    if (value[3] !== fire_low && !fire_low_moving) begin
+      fire_low_moving = 1'b1;
+      fire_low_taken = core_cycle;
+    end else if (fire_low_moving && value[3] === fire_low) begin
+      give_up("bench: a second write of FIRE_LOW before the first took effect");
+    end
+  endtask
+
   task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
     cmd_put(header(REG_WRITE, address, 16'd1));
     cmd_put(value);
     shadow[address] = value;
+    if (address == CONTROL)
+      control_taken(value);
   endtask
 
   task automatic send_command(input logic [3:0] kind);
@@ -489,6 +532,8 @@
           cmd_put(cmd_file[index + i][31:0]);
         if (head[31:28] == REG_WRITE)
           shadow[head[23:16]] = cmd_file[index + 1][31:0];
+        if (head[31:28] == REG_WRITE && head[23:16] == CONTROL)
+          control_taken(cmd_file[index + 1][31:0]);
       end
       index += 1 + length;
     end
@@ -747,6 +792,8 @@
   task automatic assert_resets(input bit core, input bit fabric);
     if (core) begin
       core_rst_n = 1'b0;
+      fire_low = 1'b0;
+      fire_low_moving = 1'b0;
       fire_expected = 1'b0;
       play_main = 1'b0;
       play_remote = 1'b0;
@@ -884,11 +931,13 @@
       fail($sformatf("%s: status %s is %0d, %0d expected", where, name, value, expected));
   endtask
 
-  // Checks status word 0; -1 leaves a field unchecked.
+  // Checks status word 0; -1 leaves a field unchecked. FIRE_LOW is always
+  // checked, against the value of the last write that the bench sent.
   task automatic check_status(input string where, input logic [31:0] word0, input int state, input int mask,
                               input int role, input int twiddle, input int reference, input int incomplete,
                               input int aborted);
     check_field(where, "state", int'(word0[2:0]), state);
+    check_field(where, "FIRE_LOW", int'(word0[3]), int'(fire_low_moving ? ~fire_low : fire_low));
     check_field(where, "mask", int'(word0[7:4]), mask);
     check_field(where, "role", int'(word0[8]), role);
     check_field(where, "twiddle valid", int'(word0[9]), twiddle);
@@ -1114,6 +1163,341 @@
     fail($sformatf("case %s: the shots never fill both halves", case_name));
   endtask
 
+  // FIRE STROBE LEVEL
+  task automatic expect_level(input string where, input logic [3:0] level);
+    if (pulse_fire !== level)
+      fail($sformatf("%s: pulse_fire %b, %b expected", where, pulse_fire, level));
+  endtask
+
+  // REG_WRITE of CONTROL, taken or refused with BUSY as the bench expects
+  task automatic control_write(input logic [31:0] value, input bit accepted);
+    if (accepted) begin
+      reg_write(CONTROL, value);
+    end else begin
+      cmd_put(header(REG_WRITE, CONTROL, 16'd1));
+      cmd_put(value);
+    end
+  endtask
+
+  // Value word of a CONTROL write whose header was already taken
+  task automatic control_value(input logic [31:0] value);
+    cmd_put(value);
+    shadow[CONTROL] = value;
+    control_taken(value);
+  endtask
+
+  // The reply to a STATUS sent behind a write comes after the write took
+  // effect, so pulse_fire must have taken its new level by then.
+  task automatic fire_low_settled(input string where, output logic [31:0] word0, output logic [31:0] word1);
+    int taken;
+    taken = fire_low_taken;
+    get_status(word0, word1);
+    if (fire_low_moving)
+      give_up($sformatf("%s: pulse_fire %b still at FIRE_LOW %b after the reply to a STATUS sent behind the write of FIRE_LOW = %b",
+                        where, pulse_fire, fire_low, ~fire_low));
+    check_field(where, "FIRE_LOW", int'(word0[3]), int'(fire_low));
+    if (fire_low_changed >= taken && taken > 0)
+      note($sformatf("%s: pulse_fire at %b from core cycle %0d, %0d cycles after the value word was taken", where,
+                     pulse_fire, fire_low_changed, fire_low_changed - taken));
+    fire_low_taken = 0;
+  endtask
+
+  // Polls the status until the measurement reaches a state.
+  task automatic wait_state(input int state, input real timeout_us, input string where);
+    logic [31:0] word0;
+    logic [31:0] word1;
+    realtime     deadline;
+    deadline = $realtime + timeout_us * 1000.0;
+    do begin
+      if ($realtime > deadline)
+        give_up($sformatf("%s: state %0d never reached", where, state));
+      get_status(word0, word1);
+    end while (int'(word0[2:0]) != state);
+  endtask
+
+  task automatic status_reply(input string where, output logic [31:0] word0, output logic [31:0] word1);
+    int index;
+    next_packet(STATUS_PACKET, 10.0, index);
+    if (index < 0 || pkt_cut[index])
+      give_up({where, ": no whole STATUS reply"});
+    word0 = rx_payload[pkt_first[index]];
+    word1 = rx_payload[pkt_first[index] + 1];
+  endtask
+
+  // Holds the chosen resets for the minimum length and offers one word from
+  // the middle of them, so that the port takes it in the first cycle it may.
+  // pulse_fire must show level from 1 ns after the assertion.
+  task automatic word_through_reset(input bit core, input bit fabric, input logic [31:0] word,
+                                    input logic [3:0] level, input string where);
+    realtime released;
+    realtime taken;
+    clear_stream();
+    align_fab();
+    assert_resets(core, fabric);
+    #1;
+    expect_level({where, ", 1 ns into the reset"}, level);
+    fork
+      begin
+        wait_ns(159.0);
+        expect_level({where, ", at the end of the reset"}, level);
+        release_resets(core, fabric);
+        released = $realtime;
+      end
+      begin
+        wait_ns(80.0);
+        cmd_offer_through(word, taken);
+      end
+    join
+    cmd_abandon = 1'b0;
+    if (taken - released > (READY_AFTER_RESET + 1) * fab_period)
+      fail($sformatf("%s: first word taken %0.1f ns after the reset ended", where, taken - released));
+  endtask
+
+  // Writes at idle, the readback, refused writes in a measurement, and shots
+  // at both levels and on every pair
+  task automatic fire_low_commands();
+    logic [31:0] word0;
+    logic [31:0] word1;
+    logic [31:0] single;
+    int          errors;
+    int          spacing;
+    realtime     deadline;
+    string       where;
+
+    single = control_word(case_pair, 0, 1, case_n);
+    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
+    get_status(word0, word1);
+    check_status("FIRE_LOW before its first write", word0, 0, case_mask, 0, 1, 1, -1, -1);
+    expect_level("FIRE_LOW before its first write", 4'b0000);
+    errors = int'(word1[31:16]);
+
+    // Writes at idle: the level follows bit 3 and nothing else
+    control_write(single | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW written 1", word0, word1);
+    check_status("FIRE_LOW written 1", word0, 0, 1, 0, 1, 1, -1, -1);
+    expect_level("FIRE_LOW written 1", 4'b1111);
+    control_write(control_word(3, 1, 4'h6, 5) | FIRE_LOW, 1'b1);
+    fire_low_settled("CONTROL written with bit 3 kept at 1", word0, word1);
+    check_status("CONTROL written with bit 3 kept at 1", word0, 0, 4'h6, 1, 1, 1, -1, -1);
+    control_write(control_word(2, 0, 4'h9, 1), 1'b1);
+    fire_low_settled("FIRE_LOW written 0", word0, word1);
+    check_status("FIRE_LOW written 0", word0, 0, 4'h9, 0, 1, 1, -1, -1);
+    expect_level("FIRE_LOW written 0", 4'b0000);
+    control_write(control_word(1, 1, 4'h6, 4), 1'b1);
+    fire_low_settled("CONTROL written with bit 3 kept at 0", word0, word1);
+    check_status("CONTROL written with bit 3 kept at 0", word0, 0, 4'h6, 1, 1, 1, -1, -1);
+
+    // FIRE_LOW 0: a write of bit 3 in the averaging and in the transform is refused
+    control_write(single, 1'b1);
+    start_main(case_delay, case_interval, case_n);
+    wait_window(1, FIRST_LINE, shots_time_us(2, spacing), "FIRE_LOW 0 averaging");
+    control_write(single | FIRE_LOW, 1'b0);
+    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 1 while averaging");
+    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "FIRE_LOW 0 transform");
+    wait_ns(300.0 * core_period);
+    status_is("FIRE_LOW 0 transform", 2, 1, 0, 1, 1, -1, -1, word0, word1);
+    control_write(control_word(case_pair, 0, 4'hF, case_n) | FIRE_LOW, 1'b0);
+    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 1 during the transform");
+    collect_results(0, 1, 100.0, "FIRE_LOW 0 with refused writes");
+    if (fire_count != fire_total)
+      fail($sformatf("FIRE_LOW 0: %0d shots fired, %0d expected", fire_count, fire_total));
+    status_is("FIRE_LOW 0 end", 0, 1, 0, 1, 1, 0, 0, word0, word1);
+    check_field("FIRE_LOW 0 end", "errors", int'(word1[31:16]), errors + 2);
+    expect_level("FIRE_LOW 0 end", 4'b0000);
+
+    // FIRE_LOW 1 written right before START, with the window at D = 1
+    reg_write(DELAY, 32'd1);
+    control_write(single | FIRE_LOW, 1'b1);
+    start_main(1, case_interval, case_n);
+    collect_results(0, 1, shots_time_us(case_shots, max_int(case_interval, 1 + WINDOW_GUARD)) + 100.0,
+                    "FIRE_LOW 1 with D = 1");
+    if (fire_count != fire_total)
+      fail($sformatf("FIRE_LOW 1 with D = 1: %0d shots fired, %0d expected", fire_count, fire_total));
+    fire_low_settled("FIRE_LOW 1 with D = 1", word0, word1);
+    check_status("FIRE_LOW 1 with D = 1", word0, 0, 1, 0, 1, 1, 0, 0);
+    reg_write(DELAY, 32'(case_delay));
+
+    // FIRE_LOW 1: a write that clears bit 3 in the averaging, the transform and the readout is refused
+    start_main(case_delay, case_interval, case_n);
+    wait_window(1, FIRST_LINE, shots_time_us(2, spacing), "FIRE_LOW 1 averaging");
+    control_write(single, 1'b0);
+    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 while averaging");
+    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "FIRE_LOW 1 transform");
+    wait_ns(300.0 * core_period);
+    status_is("FIRE_LOW 1 transform", 2, 1, 0, 1, 1, -1, -1, word0, word1);
+    control_write(control_word(case_pair, 0, 4'hF, case_n), 1'b0);
+    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 during the transform");
+    wait_state(3, 100.0, "FIRE_LOW 1 readout");
+    control_write(control_word(case_pair, 1, 1, case_n), 1'b0);
+    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 during the readout");
+    collect_results(0, 1, 100.0, "FIRE_LOW 1 with refused writes");
+    if (fire_count != fire_total)
+      fail($sformatf("FIRE_LOW 1: %0d shots fired, %0d expected", fire_count, fire_total));
+    status_is("FIRE_LOW 1 end", 0, 1, 0, 1, 1, 0, 0, word0, word1);
+    check_field("FIRE_LOW 1 end", "errors", int'(word1[31:16]), errors + 5);
+    expect_level("FIRE_LOW 1 end", 4'b1111);
+
+    // One shot on every pair at FIRE_LOW 1, each ended by ABORT
+    for (int pair = 0; pair < 4; pair++) begin
+      where = $sformatf("FIRE_LOW 1 shot on pair %0d", pair);
+      control_write(control_word(pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
+      fire_low_settled(where, word0, word1);
+      expect_shots(0, case_delay, case_interval, case_n, pair);
+      play_main = 1'b1;
+      send_command(START);
+      start_cycle = core_cycle;
+      deadline = $realtime + 1000.0;
+      while (fire_count == 0) begin
+        if ($realtime > deadline)
+          give_up({where, ": no shot after START"});
+        @(posedge core_clk);
+      end
+      send_command(ABORT);
+      wait_ns(3000.0);
+      if (fire_count != 1)
+        fail($sformatf("%s: %0d shots fired before and after ABORT, 1 expected", where, fire_count));
+      status_is(where, 0, 1, 0, 1, 1, 0, 1, word0, word1);
+      expect_quiet(0.5, where);
+    end
+    play_main = 1'b0;
+    control_write(single, 1'b1);
+    fire_low_settled("FIRE_LOW written 0 after the shots", word0, word1);
+    expect_level("FIRE_LOW written 0 after the shots", 4'b0000);
+    expect_quiet(1.0, "FIRE_LOW end");
+  endtask
+
+  // Remote role at FIRE_LOW 1, where pulse_fire rests high all through
+  task automatic fire_low_remote();
+    logic [31:0]  word0;
+    logic [31:0]  word1;
+    logic [191:0] crossing;
+    int           triggers;
+    bit           incomplete;
+
+    load_case("remote", 1'b1);
+    remote_triggers(triggers, incomplete);
+    send_config(1'b0);
+    control_write(control_word(case_pair, 1, 1, case_n) | FIRE_LOW, 1'b1);
+    fire_low_settled("remote at FIRE_LOW 1", word0, word1);
+    expect_level("remote at FIRE_LOW 1", 4'b1111);
+    start_remote();
+    collect_results(0, 1, shots_time_us(case_shots, 400) + 100.0, "remote at FIRE_LOW 1");
+    status_is("remote at FIRE_LOW 1 end", 0, 1, 1, 1, 1, 0, 0, word0, word1);
+    check_field("remote at FIRE_LOW 1 end", "triggers", int'(word0[31:16]), triggers);
+    expect_level("remote at FIRE_LOW 1 end", 4'b1111);
+    expect_quiet(2.0, "remote at FIRE_LOW 1 end");
+
+    // One trigger against a limit of one ends INCOMPLETE at the same level
+    play_remote = 1'b0;
+    idle_word = '0;
+    reg_write(THRESHOLD, {16'd1, 4'd0, 12'h7fe});
+    send_command(START);
+    wait_ns(300.0);
+    crossing = '0;
+    crossing[48 * case_pair +: 12] = 12'h7ff;
+    @(posedge core_clk);
+    #1;
+    idle_word = crossing;
+    @(posedge core_clk);
+    #1;
+    idle_word = '0;
+    expect_error(INCOMPLETE, 1, 20.0, "remote INCOMPLETE at FIRE_LOW 1");
+    status_is("remote INCOMPLETE at FIRE_LOW 1", 0, 1, 1, 1, 1, 1, 0, word0, word1);
+    check_field("remote INCOMPLETE at FIRE_LOW 1", "triggers", int'(word0[31:16]), 1);
+    expect_level("remote INCOMPLETE at FIRE_LOW 1", 4'b1111);
+
+    control_write(control_word(case_pair, 1, 1, case_n), 1'b1);
+    fire_low_settled("remote, FIRE_LOW written 0", word0, word1);
+    expect_level("remote, FIRE_LOW written 0", 4'b0000);
+    expect_quiet(1.0, "remote FIRE_LOW end");
+  endtask
+
+  // A core reset clears FIRE_LOW at idle and in a measurement
+  task automatic fire_low_core_reset();
+    logic [31:0] word0;
+    logic [31:0] word1;
+    int          spacing;
+
+    // At idle, with a CONTROL write as the first access that keeps bit 3 at 0
+    control_write(control_word(1, 0, 4'h5, 0) | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW 1 before a core reset", word0, word1);
+    expect_level("FIRE_LOW 1 before a core reset", 4'b1111);
+    word_through_reset(1'b1, 1'b0, header(REG_WRITE, CONTROL, 16'd1), 4'b0000,
+                       "REG_WRITE through a core reset at FIRE_LOW 1");
+    control_value(control_word(2, 0, 4'hA, 1));
+    fire_low_settled("core reset at FIRE_LOW 1", word0, word1);
+    check_status("core reset at FIRE_LOW 1", word0, 0, 4'hA, 0, 0, 0, 0, 0);
+    check_field("core reset at FIRE_LOW 1", "errors", int'(word1[31:16]), 0);
+    expect_level("core reset at FIRE_LOW 1", 4'b0000);
+
+    // At idle, with a CONTROL write as the first access that sets bit 3
+    control_write(control_word(1, 0, 4'h5, 0) | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW 1 before the second core reset", word0, word1);
+    word_through_reset(1'b1, 1'b0, header(REG_WRITE, CONTROL, 16'd1), 4'b0000,
+                       "REG_WRITE of FIRE_LOW 1 through a core reset");
+    control_value(control_word(3, 0, 4'h3, 1) | FIRE_LOW);
+    fire_low_settled("FIRE_LOW 1 written first after a core reset", word0, word1);
+    check_status("FIRE_LOW 1 written first after a core reset", word0, 0, 4'h3, 0, 0, 0, 0, 0);
+    expect_level("FIRE_LOW 1 written first after a core reset", 4'b1111);
+
+    // Mid capture window, with STATUS as the first access
+    send_config(1'b0);
+    control_write(control_word(case_pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW 1 before a core reset mid window", word0, word1);
+    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
+    start_main(case_delay, case_interval, case_n);
+    wait_window(1, 100, shots_time_us(2, spacing), "core reset mid window at FIRE_LOW 1");
+    if (fire_count != 2)
+      fail($sformatf("core reset mid window at FIRE_LOW 1: %0d shots before the reset, 2 expected", fire_count));
+    word_through_reset(1'b1, 1'b0, header(STATUS, 8'd0, 16'd0), 4'b0000, "STATUS through a core reset mid window");
+    status_reply("core reset mid window at FIRE_LOW 1", word0, word1);
+    check_status("core reset mid window at FIRE_LOW 1", word0, 0, 0, 0, 0, 0, 0, 0);
+    expect_quiet(20.0, "after a core reset mid window at FIRE_LOW 1");
+    expect_level("after a core reset mid window at FIRE_LOW 1", 4'b0000);
+  endtask
+
+  // A fabric reset keeps FIRE_LOW at idle and in a measurement
+  task automatic fire_low_fabric_reset();
+    logic [31:0] word0;
+    logic [31:0] word1;
+    int          spacing;
+
+    // At idle, with STATUS and then a CONTROL write as the first access
+    control_write(case_control | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW 1 before a fabric reset", word0, word1);
+    expect_level("FIRE_LOW 1 before a fabric reset", 4'b1111);
+    word_through_reset(1'b0, 1'b1, header(STATUS, 8'd0, 16'd0), 4'b1111, "STATUS through a fabric reset at FIRE_LOW 1");
+    status_reply("fabric reset at FIRE_LOW 1", word0, word1);
+    check_status("fabric reset at FIRE_LOW 1", word0, 0, case_mask, 0, 1, 1, 0, 0);
+    expect_level("fabric reset at FIRE_LOW 1", 4'b1111);
+    word_through_reset(1'b0, 1'b1, header(REG_WRITE, CONTROL, 16'd1), 4'b1111,
+                       "REG_WRITE of FIRE_LOW 0 through a fabric reset");
+    control_value(case_control);
+    fire_low_settled("FIRE_LOW 0 written first after a fabric reset", word0, word1);
+    check_status("FIRE_LOW 0 written first after a fabric reset", word0, 0, case_mask, 0, 1, 1, 0, 0);
+    expect_level("FIRE_LOW 0 written first after a fabric reset", 4'b0000);
+
+    // Mid capture window: the measurement goes on at FIRE_LOW 1
+    control_write(control_word(case_pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
+    fire_low_settled("FIRE_LOW 1 before a fabric reset mid window", word0, word1);
+    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
+    start_main(case_delay, case_interval, case_n);
+    wait_window(2, 100, shots_time_us(3, spacing), "fabric reset mid window at FIRE_LOW 1");
+    align_fab();
+    assert_resets(1'b0, 1'b1);
+    #1;
+    expect_level("fabric reset mid window at FIRE_LOW 1, 1 ns into the reset", 4'b1111);
+    wait_ns(299.0);
+    release_resets(1'b0, 1'b1);
+    cmd_abandon = 1'b0;
+    collect_results(0, 1, shots_time_us(case_shots, spacing) + 100.0, "fabric reset mid window at FIRE_LOW 1");
+    if (fire_count != fire_total)
+      fail($sformatf("fabric reset mid window at FIRE_LOW 1: %0d shots fired, %0d expected", fire_count, fire_total));
+    status_is("after a fabric reset mid window at FIRE_LOW 1", 0, 1, 0, 1, 1, 0, 0, word0, word1);
+    expect_level("after a fabric reset mid window at FIRE_LOW 1", 4'b1111);
+    expect_quiet(2.0, "after a fabric reset mid window at FIRE_LOW 1");
+  endtask
+
   // TESTS
   task automatic test_workload();
     logic [31:0] word0;
@@ -1220,6 +1604,7 @@
     expect_quiet(20.0, "remote incomplete end");
 
     remote_threshold_edge();
+    fire_low_remote();
   endtask
 
   // The trigger takes a sample strictly above the threshold, on every pair
@@ -1547,6 +1932,7 @@
     status_is("after the busy test", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
     check_field("after the busy test", "errors", int'(word1[31:16]), 64);
     command_fifo_full();
+    fire_low_commands();
   endtask
 
   // The core clock stops while the fabric keeps offering commands. The command
@@ -1781,6 +2167,7 @@
     check_padded(index, 0, "core reset while streaming");
     expect_quiet(40.0, "after core reset while streaming");
     status_is("reset_core end", 0, 0, 0, 0, 0, 0, 0, word0, word1);
+    fire_low_core_reset();
   endtask
 
   task automatic test_reset_fab();
@@ -1884,6 +2271,7 @@
     collect_results(1, case_packets - 1, 60.0, "after fabric reset mid packet");
     expect_quiet(2.0, "after fabric reset mid packet");
     status_is("reset_fab end", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
+    fire_low_fabric_reset();
   endtask
 
   task automatic random_traffic(input real length_ns);
