`timescale 1ns/1ps

module xta_tb;
  import xta_tb_pkg::*;

  localparam int CMD_MAX       = 4096;
  localparam int SHOTS_MAX     = 600;
  localparam int EXPECT_MAX    = 8 * PACKET_WORDS;
  localparam int PACKETS_MAX   = 4096;
  localparam int PAYLOAD_MAX   = 65536;
  localparam int CORE_RESET_EDGES = 4;   // fab edges before the fab side must show a core reset
  localparam int READY_AFTER_RESET = 8;  // fab cycles until cmd_ready after the later reset ends

  // DUT PORTS
  logic         core_clk;
  logic         fab_clk;
  logic         core_rst_n;
  logic         fab_rst_n;
  logic [47:0]  adc_pair0;
  logic [47:0]  adc_pair1;
  logic [47:0]  adc_pair2;
  logic [47:0]  adc_pair3;
  logic [3:0]   pulse_fire;
  logic         pulse_phase;
  logic [31:0]  cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  xta_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .adc_pair0   (adc_pair0),
    .adc_pair1   (adc_pair1),
    .adc_pair2   (adc_pair2),
    .adc_pair3   (adc_pair3),
    .pulse_fire  (pulse_fire),
    .pulse_phase (pulse_phase),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

`ifdef XTA_PORT_CHECKS
  // PARTITION PORT RULES
  // The top must drive every partition as the partition's interface rules
  // allow, since the proofs of the partition's mutants take those rules as given.
  int port_violations [4];

`define XTA_CHANNEL_CHECK(index) \
  xta_channel_check u_channel_check``index ( \
    .core_clk      (core_clk), \
    .channel       (2'd``index), \
    .core_rst_n    (dut.u_channel``index.core_rst_n), \
    .cfg_valid     (dut.u_channel``index.cfg_valid), \
    .cfg_table     (dut.u_channel``index.cfg_table), \
    .ctl_arm       (dut.u_channel``index.ctl_arm), \
    .ctl_window    (dut.u_channel``index.ctl_window), \
    .ctl_phase     (dut.u_channel``index.ctl_phase), \
    .ctl_first     (dut.u_channel``index.ctl_first), \
    .ctl_last      (dut.u_channel``index.ctl_last), \
    .ctl_transform (dut.u_channel``index.ctl_transform), \
    .ctl_abort     (dut.u_channel``index.ctl_abort), \
    .ctl_busy      (dut.u_channel``index.ctl_busy), \
    .bin_req       (dut.u_channel``index.bin_req), \
    .bin_index     (dut.u_channel``index.bin_index), \
    .bin_valid     (dut.u_channel``index.bin_valid), \
    .violations    (port_violations[index]) \
  );

  `XTA_CHANNEL_CHECK(0)
  `XTA_CHANNEL_CHECK(1)
  `XTA_CHANNEL_CHECK(2)
  `XTA_CHANNEL_CHECK(3)
`endif

  // CLOCKS
  real core_period = 7.8125;
  real fab_period  = 10.0;

  // core_hold stops the core clock low, as when the converters' clock is lost.
  bit core_hold = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold)
        core_clk = ~core_clk;
    end
  end

  // The fabric clock starts 1.7 ns late so that its edges never meet the core's.
  initial begin
    fab_clk = 1'b0;
    #1.7;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  int core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // RUN CONTROL
  string test_name = "";
  bit    verbose = 1'b0;
  int    error_count = 0;
  bit    finished = 1'b0;

  task automatic fail(input string message);
    if (finished)
      return;
    error_count++;
    $error("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
`ifdef XTA_PORT_CHECKS
    foreach (port_violations[i])
      error_count += port_violations[i];
`endif
    if (error_count == 0) begin
      $display("test %s: all checks passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Ends the run and parks the caller, so that nothing prints after the verdict.
  task automatic give_up(input string message);
    fail(message);
    finish_run();
    wait (error_count < 0);
  endtask

  function automatic string hex(input logic [31:0] word);
    return $sformatf("%08h", word);
  endfunction

  // CASE DATA
  logic [31:0]  info [16];
  logic [32:0]  cmd_file [CMD_MAX];
  logic [192:0] shots [SHOTS_MAX * SHOT_LINES];
  logic [32:0]  expect_words [EXPECT_MAX];
  int    cmd_count = 0;
  string case_name = "";
  int    case_shots = 0;
  int    case_role = 0;
  int    case_mask = 0;
  int    case_n = 0;
  int    case_delay = 0;
  int    case_interval = 0;
  int    case_packets = 0;
  int    case_pair = 0;
  int    case_threshold = 0;
  int    case_limit = 0;
  logic [31:0] case_control = 32'd0;
  logic [31:0] shadow [256];
  logic [191:0] idle_word = '0;

  task automatic load_case(input string name, input bit with_shots);
    string dir;
    int    lines;
    dir = {"tests/cases/", name, "/"};
    case_name = name;

    for (int i = 0; i < 16; i++)
      info[i] = 32'hFFFF_FFFF;
    $readmemh({dir, "info.hex"}, info);
    if (info[0] == 32'hFFFF_FFFF || info[8] == 32'hFFFF_FFFF)
      give_up({"case ", name, ": info.hex missing or short"});
    case_shots     = int'(info[0]);
    case_role      = int'(info[1]);
    case_mask      = int'(info[2][3:0]);
    case_n         = int'(info[3]);
    case_delay     = int'(info[4]);
    case_interval  = int'(info[5]);
    case_packets   = int'(info[6]);
    case_pair      = int'(info[7][1:0]);
    case_threshold = int'(info[8][11:0]);
    case_limit     = int'(info[9][15:0]);
    case_control   = control_word(case_pair, case_role, case_mask, case_n);
    if (case_shots > SHOTS_MAX || case_packets > 8)
      give_up({"case ", name, ": more shots or packets than the bench holds"});

    for (int i = 0; i < CMD_MAX; i++)
      cmd_file[i] = {1'b1, 32'd0};
    $readmemh({dir, "cmd.hex"}, cmd_file);
    cmd_count = 0;
    while (cmd_count < CMD_MAX && !cmd_file[cmd_count][32])
      cmd_count++;
    if (cmd_count == 0)
      give_up({"case ", name, ": cmd.hex missing or empty"});

    for (int i = 0; i < EXPECT_MAX; i++)
      expect_words[i] = {1'b1, 32'd0};
    $readmemh({dir, "expect.hex"}, expect_words);
    for (int i = 0; i < case_packets * PACKET_WORDS; i++)
      if (expect_words[i][32])
        give_up({"case ", name, ": expect.hex shorter than its packet count"});
    if (!expect_words[case_packets * PACKET_WORDS][32])
      give_up({"case ", name, ": expect.hex longer than its packet count"});

    if (with_shots) begin
      lines = case_shots * SHOT_LINES;
      for (int i = 0; i < lines; i++)
        shots[i] = {1'b1, 192'd0};
      $readmemh({dir, "shots.hex"}, shots);
      for (int i = 0; i < lines; i++)
        if (shots[i][192])
          give_up({"case ", name, ": shots.hex shorter than its shot count"});
      idle_word = shots[0][191:0];
    end
    note($sformatf("case %s: role %0d mask %b n %0d D %0d PRI %0d packets %0d pair %0d T %0d L %0d",
                   name, case_role, case_mask[3:0], case_n, case_delay, case_interval, case_packets,
                   case_pair, case_threshold, case_limit));
  endtask

  function automatic logic [191:0] shot_line(input int shot, input int line);
    return shots[shot * SHOT_LINES + line][191:0];
  endfunction

  // SAMPLE PLAYER
  int      fire_count = 0;
  int      fire_cycle [SHOTS_MAX];
  bit      play_main = 1'b0;
  bit      play_remote = 1'b0;
  int      play_shots = 0;
  int      play_delay = 1;
  int      remote_shot = 0;
  int      remote_line = 0;
  int      remote_gap = 0;
  int      play_mark = -1;            // furthest shot and line played, as shot * 1000 + line
  realtime first_window_time = 0;     // input register holds the first window word
  realtime last_window_time = 0;      // input register holds the last window word
  bit      random_samples = 1'b0;

  // Line of a fired shot that belongs in the current cycle, from the window rule
  function automatic int line_of(input int shot);
    return core_cycle - fire_cycle[shot] - play_delay + FIRST_LINE + 1;
  endfunction

  task automatic main_word(output logic [191:0] word);
    int newest;
    int older;
    int line;
    newest = fire_count - 1;
    older = fire_count - 2;

    // Window lines of the older shot take precedence over the lead-in of the next.
    if (older >= 0 && older < play_shots) begin
      line = line_of(older);
      if (line >= FIRST_LINE && line <= LAST_LINE) begin
        word = shot_line(older, line);
        note_window(older, line);
        return;
      end
    end
    if (newest >= 0 && newest < play_shots) begin
      line = line_of(newest);
      if (line < 0) begin
        word = shot_line(newest, 0);
        return;
      end
      if (line < SHOT_LINES) begin
        word = shot_line(newest, line);
        note_window(newest, line);
        return;
      end
    end
    if (older >= 0 && older < play_shots) begin
      line = line_of(older);
      if (line >= 0 && line < SHOT_LINES) begin
        word = shot_line(older, line);
        return;
      end
    end
    if (fire_count < play_shots)
      word = shot_line(fire_count, 0);
    else
      word = shot_line(play_shots - 1, 0);
  endtask

  task automatic note_window(input int shot, input int line);
    if (line < FIRST_LINE || line > LAST_LINE)
      return;
    if (shot * 1000 + line > play_mark)
      play_mark = shot * 1000 + line;
    if (shot == 0 && line == FIRST_LINE)
      first_window_time = $realtime + core_period / 2.0;
    if (shot == play_shots - 1 && line == LAST_LINE)
      last_window_time = $realtime + core_period / 2.0;
  endtask

  task automatic remote_word(output logic [191:0] word);
    if (remote_shot >= play_shots) begin
      word = shot_line(play_shots - 1, 0);
      return;
    end
    if (remote_gap > 0) begin
      remote_gap--;
      word = shot_line(remote_shot, 0);
      return;
    end
    word = shot_line(remote_shot, remote_line);
    play_mark = remote_shot * 1000 + remote_line;
    if (remote_shot == play_shots - 1 && remote_line == SHOT_LINES - 1)
      last_window_time = $realtime + core_period / 2.0;
    remote_line++;
    if (remote_line == SHOT_LINES) begin
      remote_line = 0;
      remote_shot++;
      remote_gap = REMOTE_GAP;
    end
  endtask

  // PULSE MONITOR
  bit      fire_expected = 1'b0;
  int      fire_pair = 0;
  int      fire_per_phase = 1;
  int      fire_total = 0;
  int      fire_spacing = 0;
  logic [3:0] fire_before = 4'd0;
  bit      phase_hold = 1'b0;
  logic    phase_value = 1'b0;
  bit      core_reset_seen = 1'b0;
  bit      fab_reset_seen = 1'b0;

  // FIRE STROBE LEVEL
  // fire_low is the level at which the bench expects pulse_fire to rest. An
  // accepted write that changes FIRE_LOW sets fire_low_moving once its value
  // word is taken, and pulse_fire must then take the other level on all four
  // bits in one cycle, before the reply to the next command.
  logic    fire_low = 1'b0;
  bit      fire_low_moving = 1'b0;
  int      fire_low_taken = 0;       // core cycle in which the value word was taken
  int      fire_low_changed = 0;     // core cycle in which pulse_fire took the new level
  logic [3:0] fire_active = 4'd0;    // bits of pulse_fire at their active level

  // A reset has acted once an edge of its own clock has passed with it low.
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      core_reset_seen <= 1'b1;

  always @(posedge fab_clk)
    if (fab_rst_n === 1'b0)
      fab_reset_seen <= 1'b1;

  int start_cycle = 0;       // core cycle in which the START word was taken
  int abort_cycle = -1000;   // core cycle in which the last ABORT word was taken

  task automatic on_fire();
    int phase;
    int first_from;
    if (!fire_expected || fire_count >= fire_total) begin
      fail($sformatf("pulse_fire %b outside the shots of a measurement (fire %0d of %0d, FIRE_LOW %b)",
                     pulse_fire, fire_count, fire_total, fire_low));
      return;
    end
    if (fire_low_moving)
      fail($sformatf("shot %0d fired with pulse_fire %b before the write of FIRE_LOW = %b took effect",
                     fire_count, pulse_fire, ~fire_low));
    if (fire_active != (4'b0001 << fire_pair))
      fail($sformatf("pulse_fire %b at FIRE_LOW %b, driven pair is %0d", pulse_fire, fire_low, fire_pair));
    phase = fire_count / fire_per_phase;
    if (pulse_phase !== phase[0])
      fail($sformatf("shot %0d fired with pulse_phase %b, phase %0d expected", fire_count, pulse_phase, phase));
    // A START right behind an ABORT is decoded only once the ABORT's hold has passed.
    first_from = (abort_cycle + ABORT_HOLD_CYCLES > start_cycle) ? abort_cycle + ABORT_HOLD_CYCLES : start_cycle;
    if (fire_count == 0 && core_cycle - first_from > FIRST_SHOT_CYCLES)
      fail($sformatf("first shot fired %0d cycles after START was taken (%0d after ABORT), at most %0d after %s expected",
                     core_cycle - start_cycle, core_cycle - abort_cycle, FIRST_SHOT_CYCLES,
                     first_from == start_cycle ? "START" : "the ABORT's hold"));
    if (fire_count > 0 && core_cycle - fire_cycle[fire_count - 1] != fire_spacing)
      fail($sformatf("shot %0d fired %0d cycles after the previous one, %0d expected",
                     fire_count, core_cycle - fire_cycle[fire_count - 1], fire_spacing));
    if (verbose)
      note($sformatf("shot %0d fired, phase %b", fire_count, pulse_phase));
    fire_cycle[fire_count] = core_cycle;
    fire_count++;
    phase_hold = (fire_count % fire_per_phase) != 0;
    phase_value = pulse_phase;
  endtask

  // Outputs are sampled and samples driven at the falling edge, which keeps the
  // bench away from the rising edge that the input register uses.
  always @(negedge core_clk) begin
    logic [191:0] word;

    // A core reset clears FIRE_LOW asynchronously.
    if (core_rst_n === 1'b0) begin
      fire_low = 1'b0;
      fire_low_moving = 1'b0;
    end
    if (fire_low_moving && pulse_fire === {4{~fire_low}}) begin
      fire_low = ~fire_low;
      fire_low_moving = 1'b0;
      fire_low_changed = core_cycle;
    end
    fire_active = pulse_fire ^ {4{fire_low}};

    if (core_reset_seen && !finished) begin
      if ($isunknown(pulse_fire) || $isunknown(pulse_phase)) begin
        fail($sformatf("pulse_fire %b or pulse_phase %b unknown", pulse_fire, pulse_phase));
      end else begin
        if (!$onehot0(fire_active))
          fail($sformatf("pulse_fire %b is not one-hot at FIRE_LOW %b", pulse_fire, fire_low));
        if (fire_active != 4'd0 && fire_before != 4'd0)
          fail($sformatf("pulse_fire at its active level for two cycles (FIRE_LOW %b)", fire_low));
        if (fire_active != 4'd0)
          on_fire();
        else if (phase_hold && pulse_phase !== phase_value)
          fail("pulse_phase changed between two shots of one phase");
        if (play_remote && pulse_phase !== 1'b0)
          fail("pulse_phase high in the remote role");
      end
    end
    fire_before = fire_active;

    if (random_samples)
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    else if (play_main)
      main_word(word);
    else if (play_remote)
      remote_word(word);
    else
      word = idle_word;
    {adc_pair3, adc_pair2, adc_pair1, adc_pair0} = word;
  end

  // COMMAND DRIVER
  int      cmd_taken = 0;
  realtime cmd_taken_time = 0;
  bit      cmd_abandon = 1'b0;

  // Offers one word until it is taken; returns 0 when abandoned by a fabric reset.
  // Inputs change at the falling edge or 1 ns after the rising edge, never on
  // it, because a simulator may let logic on a gated clock see a change made in
  // the time step of its edge.
  task automatic cmd_offer(input logic [31:0] word, output bit taken);
    taken = 1'b0;
    if (cmd_abandon)
      return;
    @(negedge fab_clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    forever begin
      @(posedge fab_clk);
      if (cmd_abandon) begin
        #1;
        cmd_valid = 1'b0;
        return;
      end
      if (cmd_ready === 1'b1 && fab_rst_n === 1'b1)
        break;
    end
    cmd_taken++;
    cmd_taken_time = $realtime;
    if (word == header(ABORT, 8'd0, 16'd0))
      abort_cycle = core_cycle;
    taken = 1'b1;
    #1;
    cmd_valid = 1'b0;
  endtask

  task automatic cmd_put(input logic [31:0] word);
    bit taken;
    cmd_offer(word, taken);
  endtask

  // A CONTROL write that the bench sends at idle is taken, so a change of
  // bit 3 must move pulse_fire. Writes that the bench expects to be refused
  // go through control_write.
  task automatic control_taken(input logic [31:0] value);
    if (value[3] !== fire_low && !fire_low_moving) begin
      fire_low_moving = 1'b1;
      fire_low_taken = core_cycle;
    end else if (fire_low_moving && value[3] === fire_low) begin
      give_up("bench: a second write of FIRE_LOW before the first took effect");
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    cmd_put(header(REG_WRITE, address, 16'd1));
    cmd_put(value);
    shadow[address] = value;
    if (address == CONTROL)
      control_taken(value);
  endtask

  task automatic send_command(input logic [3:0] kind);
    cmd_put(header(kind, 8'd0, 16'd0));
  endtask

  // Sends the case's commands, START excepted unless asked for.
  task automatic send_config(input bit with_start);
    int index;
    int length;
    logic [31:0] head;
    index = 0;
    while (index < cmd_count) begin
      head = cmd_file[index][31:0];
      length = int'(head[15:0]);
      if (head[31:28] != START || with_start) begin
        for (int i = 0; i <= length; i++)
          cmd_put(cmd_file[index + i][31:0]);
        if (head[31:28] == REG_WRITE)
          shadow[head[23:16]] = cmd_file[index + 1][31:0];
        if (head[31:28] == REG_WRITE && head[23:16] == CONTROL)
          control_taken(cmd_file[index + 1][31:0]);
      end
      index += 1 + length;
    end
  endtask

  task automatic send_registers();
    int index;
    int length;
    logic [31:0] head;
    index = 0;
    while (index < cmd_count) begin
      head = cmd_file[index][31:0];
      length = int'(head[15:0]);
      if (head[31:28] == REG_WRITE)
        reg_write(head[23:16], cmd_file[index + 1][31:0]);
      index += 1 + length;
    end
  endtask

  // Sends the header and the first words of one table load from the case.
  task automatic send_table(input logic [3:0] kind, input int words);
    int index;
    int length;
    logic [31:0] head;
    index = 0;
    while (index < cmd_count) begin
      head = cmd_file[index][31:0];
      length = int'(head[15:0]);
      if (head[31:28] == kind) begin
        for (int i = 0; i <= length && i <= words; i++)
          cmd_put(cmd_file[index + i][31:0]);
        return;
      end
      index += 1 + length;
    end
    give_up($sformatf("case %s has no load of type %0d", case_name, kind));
  endtask

  // Payload word of a table load from the case.
  function automatic logic [31:0] table_word(input logic [3:0] kind, input int word);
    int index;
    int length;
    logic [31:0] head;
    index = 0;
    while (index < cmd_count) begin
      head = cmd_file[index][31:0];
      length = int'(head[15:0]);
      if (head[31:28] == kind)
        return cmd_file[index + 1 + word][31:0];
      index += 1 + length;
    end
    return 32'd0;
  endfunction

  // RESULT RECEIVER
  logic [31:0] rx_payload [PAYLOAD_MAX];
  logic [31:0] pkt_header [PACKETS_MAX];
  int          pkt_first [PACKETS_MAX];
  int          pkt_got [PACKETS_MAX];
  realtime     pkt_start [PACKETS_MAX];
  realtime     pkt_end [PACKETS_MAX];
  bit          pkt_done [PACKETS_MAX];
  bit          pkt_cut [PACKETS_MAX];
  int          pkt_count = 0;
  int          rx_words = 0;
  int          rx_open = -1;
  int          result_list [$];
  int          status_list [$];
  int          error_list [$];

  task automatic take_word(input logic [31:0] word);
    int index;
    if (rx_open < 0) begin
      if (pkt_count >= PACKETS_MAX)
        give_up("more result stream packets than the bench holds");
      index = pkt_count;
      pkt_count++;
      pkt_header[index] = word;
      pkt_first[index] = rx_words;
      pkt_got[index] = 0;
      pkt_start[index] = $realtime;
      pkt_end[index] = $realtime;
      pkt_done[index] = 1'b0;
      pkt_cut[index] = 1'b0;
      if (verbose)
        note({"header ", hex(word)});
      case (word[31:28])
        RESULT_PACKET: begin
          result_list.push_back(index);
          if (word[15:0] != 16'(RESULT_LENGTH))
            fail({"RESULT header ", hex(word), " does not give length 513"});
        end
        STATUS_PACKET: begin
          status_list.push_back(index);
          if (word != header(STATUS_PACKET, 8'd0, 16'd2))
            fail({"STATUS header ", hex(word), ", 90000002 expected"});
        end
        ERROR_PACKET: begin
          error_list.push_back(index);
          if (word[27:24] != 4'd0 || word[15:0] != 16'd1)
            fail({"ERROR header ", hex(word), " does not give channel 0 and length 1"});
          if (word[23:16] < 8'd1 || word[23:16] > 8'd7)
            fail({"ERROR header ", hex(word), " carries an unknown code"});
        end
        default:
          fail({"result stream header ", hex(word), " of unknown type"});
      endcase
      if (word[15:0] == 16'd0) begin
        pkt_done[index] = 1'b1;
      end else begin
        rx_open = index;
      end
    end else begin
      if (rx_words >= PAYLOAD_MAX)
        give_up("more result stream words than the bench holds");
      rx_payload[rx_words] = word;
      rx_words++;
      pkt_got[rx_open]++;
      if (pkt_got[rx_open] == int'(pkt_header[rx_open][15:0])) begin
        pkt_done[rx_open] = 1'b1;
        pkt_end[rx_open] = $realtime;
        rx_open = -1;
      end
    end
  endtask

  // A fabric reset resets the bench's receiver with it.
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      if (rx_open >= 0) begin
        pkt_cut[rx_open] = 1'b1;
        rx_open = -1;
      end
    end else if (res_valid === 1'b1 && res_ready === 1'b1) begin
      take_word(res_data);
    end
  end

  // res_ready: 0 always high, 1 held low, 2 random at ready_percent, 3 random inputs,
  // 4 high for ready_credit cycles and then low
  int ready_mode = 0;
  int ready_percent = 50;
  int ready_credit = 0;

  always @(negedge fab_clk) begin
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = 1'b0;
      2: res_ready = ($urandom_range(99) < ready_percent);
      4: begin
        res_ready = (ready_credit > 0);
        if (ready_credit > 0)
          ready_credit--;
      end
      default: res_ready = 1'($urandom_range(1));
    endcase
  end

  // STREAM AND RESET MONITOR
  bit          offer_held = 1'b0;
  logic [31:0] offer_word = 32'd0;
  bit          fab_reset_between = 1'b0;
  int          core_low_edges = 0;
  bit          random_inputs = 1'b0;

  always @(negedge fab_rst_n)
    fab_reset_between = 1'b1;

  // The reset may fall in the very time step of an edge, where the order of
  // events is the simulator's, so the port is judged from the edge after.
  bit fab_low_before = 1'b0;

  always @(negedge fab_clk)
    fab_low_before <= (fab_rst_n === 1'b0);

  // The core logic leaves reset at the third core_clk edge after core_rst_n
  // rises, the fabric logic at the second fab_clk edge after fab_rst_n rises.
  // Each count holds the edges since the release, up to the present time.
  int core_release_edges = 1000;
  int fab_release_edges = 1000;
  bit core_reset_acted = 1'b0;
  bit fab_reset_acted = 1'b0;

  always @(posedge core_clk)
    core_release_edges = (core_rst_n !== 1'b1) ? 0 : ((core_release_edges < 1000) ? core_release_edges + 1 : 1000);

  always @(posedge fab_clk) begin
    bit reset_between;
    bit held;
    reset_between = fab_reset_between || fab_rst_n !== 1'b1;
    fab_reset_between = 1'b0;
    core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    held = offer_held && !reset_between;
    if (core_low_edges > CORE_RESET_EDGES)
      core_reset_acted = 1'b1;
    else if (core_release_edges >= 3)
      core_reset_acted = 1'b0;
    if (fab_low_before)
      fab_reset_acted = 1'b1;
    else if (fab_release_edges >= 2)
      fab_reset_acted = 1'b0;

    if (core_reset_seen && fab_reset_seen && !finished) begin
      if ($isunknown(cmd_ready) || $isunknown(res_valid)) begin
        fail($sformatf("cmd_ready %b or res_valid %b unknown", cmd_ready, res_valid));
      end else begin
        if (res_valid && $isunknown(res_data))
          fail({"res_data unknown while res_valid is high: ", hex(res_data)});
        if (fab_rst_n === 1'b0 && fab_low_before && (cmd_ready || res_valid))
          fail($sformatf("cmd_ready %b res_valid %b during a fabric reset", cmd_ready, res_valid));
        if (held) begin
          if (!res_valid)
            fail({"res_valid withdrawn before word ", hex(offer_word), " was taken"});
          else if (res_data !== offer_word)
            fail({"res_data changed from ", hex(offer_word), " to ", hex(res_data), " before it was taken"});
        end
        if (core_low_edges > CORE_RESET_EDGES && fab_rst_n === 1'b1) begin
          if (cmd_ready)
            fail("cmd_ready high during a core reset");
          if (res_valid && !held)
            fail({"new result word ", hex(res_data), " offered during a core reset"});
        end
        if (core_reset_acted && core_rst_n === 1'b1 && core_release_edges < 3 && fab_rst_n === 1'b1) begin
          if (cmd_ready)
            fail($sformatf("cmd_ready high %0d core edges after core_rst_n rose, before the core logic left reset",
                           core_release_edges));
          if (res_valid && !held)
            fail($sformatf("new result word %s offered %0d core edges after core_rst_n rose", hex(res_data),
                           core_release_edges));
        end
        if (fab_reset_acted && fab_rst_n === 1'b1 && fab_release_edges < 2 && (cmd_ready || res_valid))
          fail($sformatf("cmd_ready %b res_valid %b %0d fabric edges after fab_rst_n rose, before the fabric logic left reset",
                         cmd_ready, res_valid, fab_release_edges));
      end
    end

    offer_held = res_valid === 1'b1 && res_ready === 1'b0 && fab_rst_n === 1'b1;
    offer_word = res_data;
    fab_release_edges = (fab_rst_n !== 1'b1) ? 0 : ((fab_release_edges < 1000) ? fab_release_edges + 1 : 1000);
  end

  // RANDOM INPUTS
  always @(negedge fab_clk) begin
    if (random_inputs) begin
      cmd_valid = 1'($urandom_range(1));
      cmd_data = $urandom;
    end
  end

  // RESETS
  task automatic align_fab();
    @(posedge fab_clk);
    #1;
  endtask

  task automatic assert_resets(input bit core, input bit fabric);
    if (core) begin
      core_rst_n = 1'b0;
      fire_low = 1'b0;
      fire_low_moving = 1'b0;
      fire_expected = 1'b0;
      play_main = 1'b0;
      play_remote = 1'b0;
    end
    if (fabric) begin
      fab_rst_n = 1'b0;
      cmd_abandon = 1'b1;
    end
  endtask

  task automatic release_resets(input bit core, input bit fabric);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      fab_rst_n = 1'b1;
  endtask

  // Holds the chosen resets for length_ns from the next fabric edge plus 1 ns.
  task automatic reset_pulse(input bit core, input bit fabric, input real length_ns);
    align_fab();
    assert_resets(core, fabric);
    #(length_ns);
    release_resets(core, fabric);
    cmd_abandon = 1'b0;
  endtask

  task automatic clear_stream();
    result_list.delete();
    status_list.delete();
    error_list.delete();
  endtask

  task automatic start_up();
    #1;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    res_ready = 1'b1;
    {adc_pair3, adc_pair2, adc_pair1, adc_pair0} = idle_word;
    for (int i = 0; i < 256; i++)
      shadow[i] = 32'd0;
    repeat (20) @(posedge fab_clk);
    $asserton;
    #1;
    core_rst_n = 1'b1;
    #3;
    fab_rst_n = 1'b1;
    repeat (10) @(posedge fab_clk);
  endtask

  // PACKET CHECKS
  task automatic wait_ns(input real length_ns);
    #(length_ns);
  endtask

  // Next complete packet of one type, or -1 at the time-out.
  task automatic next_packet(input logic [3:0] kind, input real timeout_us, output int index);
    realtime deadline;
    int      front;
    deadline = $realtime + timeout_us * 1000.0;
    index = -1;
    forever begin
      front = -1;
      if (kind == RESULT_PACKET && result_list.size() > 0)
        front = result_list[0];
      if (kind == STATUS_PACKET && status_list.size() > 0)
        front = status_list[0];
      if (kind == ERROR_PACKET && error_list.size() > 0)
        front = error_list[0];
      if (front >= 0 && (pkt_done[front] || pkt_cut[front])) begin
        if (kind == RESULT_PACKET)
          void'(result_list.pop_front());
        if (kind == STATUS_PACKET)
          void'(status_list.pop_front());
        if (kind == ERROR_PACKET)
          void'(error_list.pop_front());
        index = front;
        return;
      end
      if ($realtime > deadline)
        return;
      @(posedge fab_clk);
    end
  endtask

  task automatic expect_quiet(input real length_us, input string where);
    wait_ns(length_us * 1000.0);
    if (result_list.size() > 0)
      fail($sformatf("%s: %0d unexpected RESULT packets, first header %s", where, result_list.size(),
                     hex(pkt_header[result_list[0]])));
    if (status_list.size() > 0)
      fail($sformatf("%s: %0d unexpected STATUS packets", where, status_list.size()));
    if (error_list.size() > 0)
      fail($sformatf("%s: %0d unexpected ERROR packets, first %s count %0d", where, error_list.size(),
                     hex(pkt_header[error_list[0]]), rx_payload[pkt_first[error_list[0]]][15:0]));
    clear_stream();
  endtask

  task automatic expect_error(input int code, input int count, input real timeout_us, input string where);
    int index;
    next_packet(ERROR_PACKET, timeout_us, index);
    if (index < 0) begin
      fail($sformatf("%s: no ERROR packet (code %0d expected)", where, code));
      return;
    end
    if (pkt_cut[index]) begin
      fail($sformatf("%s: ERROR packet cut", where));
      return;
    end
    if (int'(pkt_header[index][23:16]) != code || int'(rx_payload[pkt_first[index]][15:0]) != count)
      fail($sformatf("%s: ERROR code %0d count %0d, code %0d count %0d expected", where,
                     pkt_header[index][23:16], rx_payload[pkt_first[index]][15:0], code, count));
  endtask

  task automatic get_status(output logic [31:0] word0, output logic [31:0] word1);
    int index;
    send_command(STATUS);
    next_packet(STATUS_PACKET, 60.0, index);
    if (index < 0)
      give_up("no STATUS reply");
    if (pkt_cut[index])
      give_up("STATUS reply cut");
    word0 = rx_payload[pkt_first[index]];
    word1 = rx_payload[pkt_first[index] + 1];
    if (verbose)
      note({"status ", hex(word0), " ", hex(word1)});
  endtask

  task automatic check_field(input string where, input string name, input int value, input int expected);
    if (expected >= 0 && value != expected)
      fail($sformatf("%s: status %s is %0d, %0d expected", where, name, value, expected));
  endtask

  // Checks status word 0; -1 leaves a field unchecked. FIRE_LOW is always
  // checked, against the value of the last write that the bench sent.
  task automatic check_status(input string where, input logic [31:0] word0, input int state, input int mask,
                              input int role, input int twiddle, input int reference, input int incomplete,
                              input int aborted);
    check_field(where, "state", int'(word0[2:0]), state);
    check_field(where, "FIRE_LOW", int'(word0[3]), int'(fire_low_moving ? ~fire_low : fire_low));
    check_field(where, "mask", int'(word0[7:4]), mask);
    check_field(where, "role", int'(word0[8]), role);
    check_field(where, "twiddle valid", int'(word0[9]), twiddle);
    check_field(where, "reference valid", int'(word0[10]), reference);
    check_field(where, "incomplete", int'(word0[11]), incomplete);
    check_field(where, "aborted", int'(word0[12]), aborted);
  endtask

  task automatic status_is(input string where, input int state, input int mask, input int role,
                           input int twiddle, input int reference, input int incomplete, input int aborted,
                           output logic [31:0] word0, output logic [31:0] word1);
    get_status(word0, word1);
    check_status(where, word0, state, mask, role, twiddle, reference, incomplete, aborted);
  endtask

  // Compares one received RESULT packet with packet number expected of the case.
  task automatic compare_result(input int index, input int expected, input string where);
    int          base;
    int          wrong;
    logic [31:0] got;
    logic [31:0] want;
    string       list;
    base = expected * PACKET_WORDS;
    if (pkt_cut[index]) begin
      fail($sformatf("%s: RESULT packet %0d cut by a fabric reset", where, expected));
      return;
    end
    if (pkt_header[index] !== expect_words[base][31:0])
      fail($sformatf("%s: RESULT header %s, %s expected", where, hex(pkt_header[index]),
                     hex(expect_words[base][31:0])));
    if (rx_payload[pkt_first[index] + RESULT_LENGTH - 1][31:16] != 16'd0)
      fail($sformatf("%s: RESULT packet %0d word 512 has bits 31:16 set", where, expected));
    wrong = 0;
    list = "";
    for (int word = 0; word < RESULT_LENGTH; word++) begin
      got = rx_payload[pkt_first[index] + word];
      want = expect_words[base + 1 + word][31:0];
      if (got !== want) begin
        if (wrong < 4)
          list = {list, $sformatf(" word %0d %s/%s", word, hex(got), hex(want))};
        wrong++;
      end
    end
    if (rx_payload[pkt_first[index]] !== expect_words[base + 1][31:0])
      fail($sformatf("%s: packet %0d bins 0 and 1 wrong", where, expected));
    if (rx_payload[pkt_first[index] + RESULT_LENGTH - 1] !== expect_words[base + RESULT_LENGTH][31:0])
      fail($sformatf("%s: packet %0d bin 1024 wrong", where, expected));
    if (wrong > 0)
      fail($sformatf("%s: RESULT packet %0d (channel %0d) has %0d wrong words (got/expected):%s", where,
                     expected, pkt_header[index][27:24], wrong, list));
    else
      note($sformatf("%s: RESULT packet %0d (channel %0d) matches", where, expected, pkt_header[index][27:24]));
  endtask

  task automatic collect_results(input int first, input int count, input real first_timeout_us,
                                 input string where);
    int index;
    for (int k = 0; k < count; k++) begin
      next_packet(RESULT_PACKET, (k == 0) ? first_timeout_us : 60.0, index);
      if (index < 0)
        give_up($sformatf("%s: RESULT packet %0d did not arrive", where, first + k));
      compare_result(index, first + k, where);
    end
  endtask

  // A packet cut by a core reset: expected words, then only fill words.
  task automatic check_padded(input int index, input int expected, input string where);
    int          base;
    int          kept;
    bit          filling;
    logic [31:0] got;
    base = expected * PACKET_WORDS;
    kept = 0;
    filling = 1'b0;
    if (pkt_header[index] !== expect_words[base][31:0])
      fail($sformatf("%s: cut RESULT header %s, %s expected", where, hex(pkt_header[index]),
                     hex(expect_words[base][31:0])));
    for (int word = 0; word < RESULT_LENGTH; word++) begin
      got = rx_payload[pkt_first[index] + word];
      if (!filling && got === expect_words[base + 1 + word][31:0]) begin
        kept++;
      end else if (got === FILL_WORD) begin
        filling = 1'b1;
      end else begin
        fail($sformatf("%s: cut packet word %0d is %s, neither the result %s nor the fill word", where, word,
                       hex(got), hex(expect_words[base + 1 + word][31:0])));
        return;
      end
    end
    if (!filling)
      fail($sformatf("%s: packet cut by a core reset carries no fill word", where));
    note($sformatf("%s: cut packet kept %0d result words, then fill words", where, kept));
  endtask

  // MEASUREMENTS
  task automatic expect_shots(input int role, input int delay, input int interval, input int shots_code,
                              input int pair);
    int effective;
    effective = (delay == 0) ? 1 : delay;
    fire_count = 0;
    fire_pair = pair;
    fire_per_phase = 1 << ((shots_code > 8) ? 8 : shots_code);
    fire_total = 2 * fire_per_phase;
    fire_spacing = max_int(interval, effective + WINDOW_GUARD);
    fire_expected = (role == 0);
    phase_hold = 1'b0;
    play_delay = effective;
    play_shots = case_shots;
    first_window_time = 0;
    last_window_time = 0;
    play_mark = -1;
    if (role == 0 && case_shots != fire_total)
      give_up($sformatf("case %s holds %0d shots, %0d expected", case_name, case_shots, fire_total));
  endtask

  // START of the case's measurement with the given register values already sent
  task automatic start_main(input int delay, input int interval, input int shots_code);
    expect_shots(0, delay, interval, shots_code, case_pair);
    play_main = 1'b1;
    send_command(START);
    start_cycle = core_cycle;
  endtask

  task automatic start_remote();
    logic [31:0] word0;
    logic [31:0] word1;
    expect_shots(1, 1, 0, case_n, case_pair);
    remote_shot = 0;
    remote_line = 0;
    remote_gap = REMOTE_GAP;
    send_command(START);
    for (int tries = 0; tries < 8; tries++) begin
      get_status(word0, word1);
      if (word0[2:0] == 3'd1)
        break;
    end
    if (word0[2:0] != 3'd1)
      give_up($sformatf("remote measurement not averaging after START (status %s)", hex(word0)));
    play_remote = 1'b1;
  endtask

  function automatic real shots_time_us(input int count, input int spacing);
    return count * spacing * core_period / 1000.0 + 150.0;
  endfunction

  task automatic wait_window(input int shot, input int line, input real timeout_us, input string where);
    realtime deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (play_mark < shot * 1000 + line) begin
      if ($realtime > deadline)
        give_up($sformatf("%s: window line %0d of shot %0d never played", where, line, shot));
      @(posedge core_clk);
    end
  endtask

  task automatic wait_words(input int packet, input int words, input real timeout_us, input string where);
    realtime deadline;
    int      index;
    deadline = $realtime + timeout_us * 1000.0;
    forever begin
      if (result_list.size() > packet) begin
        index = result_list[packet];
        if (pkt_got[index] >= words)
          return;
      end
      if ($realtime > deadline)
        give_up($sformatf("%s: %0d words of RESULT packet %0d never arrived", where, words, packet));
      @(posedge fab_clk);
    end
  endtask

  // Expected trigger count and outcome of the remote case by the trigger and half rules.
  task automatic remote_triggers(output int triggers, output bit incomplete);
    logic [32:0] windows [64];
    logic [31:0] outcome;
    int full [2];
    int shots_per_half;
    int previous;
    int current;
    int lane;
    int half;
    logic [191:0] lead_line;
    logic [191:0] trigger_line;
    full[0] = 0;
    full[1] = 0;
    shots_per_half = 1 << case_n;
    triggers = 0;
    incomplete = 1'b0;
    for (int i = 0; i < 64; i++)
      windows[i] = {1'b1, 32'd0};
    $readmemh({"tests/cases/", case_name, "/windows.hex"}, windows);
    for (int shot = 0; shot < case_shots; shot++) begin
      lead_line = shot_line(shot, FIRST_LINE - 1);
      trigger_line = shot_line(shot, FIRST_LINE);
      lane = -1;
      for (int k = 0; k < 4; k++) begin
        current = int'(trigger_line[48 * case_pair + 12 * k +: 12]);
        previous = (k == 0) ? int'(lead_line[48 * case_pair + 36 +: 12]) : int'(trigger_line[48 * case_pair + 12 * (k - 1) +: 12]);
        if (lane < 0 && current > case_threshold && previous <= case_threshold) begin
          lane = k;
          half = (2 * (case_threshold - previous) < current - previous) ? 1 : 0;
        end
      end
      if (lane < 0) begin
        fail($sformatf("case %s shot %0d has no trigger in line 8", case_name, shot));
        continue;
      end
      // The model's list of triggers must agree with the rule as read here.
      outcome = {16'(shot), 7'd0, full[half] < shots_per_half, 3'd0, half[0], 2'd0, lane[1:0]};
      if (windows[triggers][32] || windows[triggers][31:0] != outcome)
        fail($sformatf("case %s trigger %0d: windows.hex gives %h, the trigger rule %h", case_name, triggers,
                       windows[triggers][31:0], outcome));
      triggers++;
      if (full[half] < shots_per_half)
        full[half]++;
      if (full[0] == shots_per_half && full[1] == shots_per_half)
        return;
      if (case_limit != 0 && triggers == case_limit) begin
        incomplete = 1'b1;
        return;
      end
    end
    fail($sformatf("case %s: the shots never fill both halves", case_name));
  endtask

  // FIRE STROBE LEVEL
  task automatic expect_level(input string where, input logic [3:0] level);
    if (pulse_fire !== level)
      fail($sformatf("%s: pulse_fire %b, %b expected", where, pulse_fire, level));
  endtask

  // REG_WRITE of CONTROL, taken or refused with BUSY as the bench expects
  task automatic control_write(input logic [31:0] value, input bit accepted);
    if (accepted) begin
      reg_write(CONTROL, value);
    end else begin
      cmd_put(header(REG_WRITE, CONTROL, 16'd1));
      cmd_put(value);
    end
  endtask

  // Value word of a CONTROL write whose header was already taken
  task automatic control_value(input logic [31:0] value);
    cmd_put(value);
    shadow[CONTROL] = value;
    control_taken(value);
  endtask

  // The reply to a STATUS sent behind a write comes after the write took
  // effect, so pulse_fire must have taken its new level by then.
  task automatic fire_low_settled(input string where, output logic [31:0] word0, output logic [31:0] word1);
    int taken;
    taken = fire_low_taken;
    get_status(word0, word1);
    if (fire_low_moving)
      give_up($sformatf("%s: pulse_fire %b still at FIRE_LOW %b after the reply to a STATUS sent behind the write of FIRE_LOW = %b",
                        where, pulse_fire, fire_low, ~fire_low));
    check_field(where, "FIRE_LOW", int'(word0[3]), int'(fire_low));
    if (fire_low_changed >= taken && taken > 0)
      note($sformatf("%s: pulse_fire at %b from core cycle %0d, %0d cycles after the value word was taken", where,
                     pulse_fire, fire_low_changed, fire_low_changed - taken));
    fire_low_taken = 0;
  endtask

  // Polls the status until the measurement reaches a state.
  task automatic wait_state(input int state, input real timeout_us, input string where);
    logic [31:0] word0;
    logic [31:0] word1;
    realtime     deadline;
    deadline = $realtime + timeout_us * 1000.0;
    do begin
      if ($realtime > deadline)
        give_up($sformatf("%s: state %0d never reached", where, state));
      get_status(word0, word1);
    end while (int'(word0[2:0]) != state);
  endtask

  task automatic status_reply(input string where, output logic [31:0] word0, output logic [31:0] word1);
    int index;
    next_packet(STATUS_PACKET, 10.0, index);
    if (index < 0 || pkt_cut[index])
      give_up({where, ": no whole STATUS reply"});
    word0 = rx_payload[pkt_first[index]];
    word1 = rx_payload[pkt_first[index] + 1];
  endtask

  // Holds the chosen resets for the minimum length and offers one word from
  // the middle of them, so that the port takes it in the first cycle it may.
  // pulse_fire must show level from 1 ns after the assertion.
  task automatic word_through_reset(input bit core, input bit fabric, input logic [31:0] word,
                                    input logic [3:0] level, input string where);
    realtime released;
    realtime taken;
    clear_stream();
    align_fab();
    assert_resets(core, fabric);
    #1;
    expect_level({where, ", 1 ns into the reset"}, level);
    fork
      begin
        wait_ns(159.0);
        expect_level({where, ", at the end of the reset"}, level);
        release_resets(core, fabric);
        released = $realtime;
      end
      begin
        wait_ns(80.0);
        cmd_offer_through(word, taken);
      end
    join
    cmd_abandon = 1'b0;
    if (taken - released > (READY_AFTER_RESET + 1) * fab_period)
      fail($sformatf("%s: first word taken %0.1f ns after the reset ended", where, taken - released));
  endtask

  // Writes at idle, the readback, refused writes in a measurement, and shots
  // at both levels and on every pair
  task automatic fire_low_commands();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] single;
    int          errors;
    int          spacing;
    realtime     deadline;
    string       where;

    single = control_word(case_pair, 0, 1, case_n);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    get_status(word0, word1);
    check_status("FIRE_LOW before its first write", word0, 0, case_mask, 0, 1, 1, -1, -1);
    expect_level("FIRE_LOW before its first write", 4'b0000);
    errors = int'(word1[31:16]);

    // Writes at idle: the level follows bit 3 and nothing else
    control_write(single | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW written 1", word0, word1);
    check_status("FIRE_LOW written 1", word0, 0, 1, 0, 1, 1, -1, -1);
    expect_level("FIRE_LOW written 1", 4'b1111);
    control_write(control_word(3, 1, 4'h6, 5) | FIRE_LOW, 1'b1);
    fire_low_settled("CONTROL written with bit 3 kept at 1", word0, word1);
    check_status("CONTROL written with bit 3 kept at 1", word0, 0, 4'h6, 1, 1, 1, -1, -1);
    control_write(control_word(2, 0, 4'h9, 1), 1'b1);
    fire_low_settled("FIRE_LOW written 0", word0, word1);
    check_status("FIRE_LOW written 0", word0, 0, 4'h9, 0, 1, 1, -1, -1);
    expect_level("FIRE_LOW written 0", 4'b0000);
    control_write(control_word(1, 1, 4'h6, 4), 1'b1);
    fire_low_settled("CONTROL written with bit 3 kept at 0", word0, word1);
    check_status("CONTROL written with bit 3 kept at 0", word0, 0, 4'h6, 1, 1, 1, -1, -1);

    // FIRE_LOW 0: a write of bit 3 in the averaging and in the transform is refused
    control_write(single, 1'b1);
    start_main(case_delay, case_interval, case_n);
    wait_window(1, FIRST_LINE, shots_time_us(2, spacing), "FIRE_LOW 0 averaging");
    control_write(single | FIRE_LOW, 1'b0);
    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 1 while averaging");
    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "FIRE_LOW 0 transform");
    wait_ns(300.0 * core_period);
    status_is("FIRE_LOW 0 transform", 2, 1, 0, 1, 1, -1, -1, word0, word1);
    control_write(control_word(case_pair, 0, 4'hF, case_n) | FIRE_LOW, 1'b0);
    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 1 during the transform");
    collect_results(0, 1, 100.0, "FIRE_LOW 0 with refused writes");
    if (fire_count != fire_total)
      fail($sformatf("FIRE_LOW 0: %0d shots fired, %0d expected", fire_count, fire_total));
    status_is("FIRE_LOW 0 end", 0, 1, 0, 1, 1, 0, 0, word0, word1);
    check_field("FIRE_LOW 0 end", "errors", int'(word1[31:16]), errors + 2);
    expect_level("FIRE_LOW 0 end", 4'b0000);

    // FIRE_LOW 1 written right before START, with the window at D = 1
    reg_write(DELAY, 32'd1);
    control_write(single | FIRE_LOW, 1'b1);
    start_main(1, case_interval, case_n);
    collect_results(0, 1, shots_time_us(case_shots, max_int(case_interval, 1 + WINDOW_GUARD)) + 100.0,
                    "FIRE_LOW 1 with D = 1");
    if (fire_count != fire_total)
      fail($sformatf("FIRE_LOW 1 with D = 1: %0d shots fired, %0d expected", fire_count, fire_total));
    fire_low_settled("FIRE_LOW 1 with D = 1", word0, word1);
    check_status("FIRE_LOW 1 with D = 1", word0, 0, 1, 0, 1, 1, 0, 0);
    reg_write(DELAY, 32'(case_delay));

    // FIRE_LOW 1: a write that clears bit 3 in the averaging, the transform and the readout is refused
    start_main(case_delay, case_interval, case_n);
    wait_window(1, FIRST_LINE, shots_time_us(2, spacing), "FIRE_LOW 1 averaging");
    control_write(single, 1'b0);
    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 while averaging");
    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "FIRE_LOW 1 transform");
    wait_ns(300.0 * core_period);
    status_is("FIRE_LOW 1 transform", 2, 1, 0, 1, 1, -1, -1, word0, word1);
    control_write(control_word(case_pair, 0, 4'hF, case_n), 1'b0);
    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 during the transform");
    wait_state(3, 100.0, "FIRE_LOW 1 readout");
    control_write(control_word(case_pair, 1, 1, case_n), 1'b0);
    expect_error(BUSY, 1, 5.0, "FIRE_LOW written 0 during the readout");
    collect_results(0, 1, 100.0, "FIRE_LOW 1 with refused writes");
    if (fire_count != fire_total)
      fail($sformatf("FIRE_LOW 1: %0d shots fired, %0d expected", fire_count, fire_total));
    status_is("FIRE_LOW 1 end", 0, 1, 0, 1, 1, 0, 0, word0, word1);
    check_field("FIRE_LOW 1 end", "errors", int'(word1[31:16]), errors + 5);
    expect_level("FIRE_LOW 1 end", 4'b1111);

    // One shot on every pair at FIRE_LOW 1, each ended by ABORT
    for (int pair = 0; pair < 4; pair++) begin
      where = $sformatf("FIRE_LOW 1 shot on pair %0d", pair);
      control_write(control_word(pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
      fire_low_settled(where, word0, word1);
      expect_shots(0, case_delay, case_interval, case_n, pair);
      play_main = 1'b1;
      send_command(START);
      start_cycle = core_cycle;
      deadline = $realtime + 1000.0;
      while (fire_count == 0) begin
        if ($realtime > deadline)
          give_up({where, ": no shot after START"});
        @(posedge core_clk);
      end
      send_command(ABORT);
      wait_ns(3000.0);
      if (fire_count != 1)
        fail($sformatf("%s: %0d shots fired before and after ABORT, 1 expected", where, fire_count));
      status_is(where, 0, 1, 0, 1, 1, 0, 1, word0, word1);
      expect_quiet(0.5, where);
    end
    play_main = 1'b0;
    control_write(single, 1'b1);
    fire_low_settled("FIRE_LOW written 0 after the shots", word0, word1);
    expect_level("FIRE_LOW written 0 after the shots", 4'b0000);
    expect_quiet(1.0, "FIRE_LOW end");
  endtask

  // Remote role at FIRE_LOW 1, where pulse_fire rests high all through
  task automatic fire_low_remote();
    logic [31:0]  word0;
    logic [31:0]  word1;
    logic [191:0] crossing;
    int           triggers;
    bit           incomplete;

    load_case("remote", 1'b1);
    remote_triggers(triggers, incomplete);
    send_config(1'b0);
    control_write(control_word(case_pair, 1, 1, case_n) | FIRE_LOW, 1'b1);
    fire_low_settled("remote at FIRE_LOW 1", word0, word1);
    expect_level("remote at FIRE_LOW 1", 4'b1111);
    start_remote();
    collect_results(0, 1, shots_time_us(case_shots, 400) + 100.0, "remote at FIRE_LOW 1");
    status_is("remote at FIRE_LOW 1 end", 0, 1, 1, 1, 1, 0, 0, word0, word1);
    check_field("remote at FIRE_LOW 1 end", "triggers", int'(word0[31:16]), triggers);
    expect_level("remote at FIRE_LOW 1 end", 4'b1111);
    expect_quiet(2.0, "remote at FIRE_LOW 1 end");

    // One trigger against a limit of one ends INCOMPLETE at the same level
    play_remote = 1'b0;
    idle_word = '0;
    reg_write(THRESHOLD, {16'd1, 4'd0, 12'h7fe});
    send_command(START);
    wait_ns(300.0);
    crossing = '0;
    crossing[48 * case_pair +: 12] = 12'h7ff;
    @(posedge core_clk);
    #1;
    idle_word = crossing;
    @(posedge core_clk);
    #1;
    idle_word = '0;
    expect_error(INCOMPLETE, 1, 20.0, "remote INCOMPLETE at FIRE_LOW 1");
    status_is("remote INCOMPLETE at FIRE_LOW 1", 0, 1, 1, 1, 1, 1, 0, word0, word1);
    check_field("remote INCOMPLETE at FIRE_LOW 1", "triggers", int'(word0[31:16]), 1);
    expect_level("remote INCOMPLETE at FIRE_LOW 1", 4'b1111);

    control_write(control_word(case_pair, 1, 1, case_n), 1'b1);
    fire_low_settled("remote, FIRE_LOW written 0", word0, word1);
    expect_level("remote, FIRE_LOW written 0", 4'b0000);
    expect_quiet(1.0, "remote FIRE_LOW end");
  endtask

  // A core reset clears FIRE_LOW at idle and in a measurement
  task automatic fire_low_core_reset();
    logic [31:0] word0;
    logic [31:0] word1;
    int          spacing;

    // At idle, with a CONTROL write as the first access that keeps bit 3 at 0
    control_write(control_word(1, 0, 4'h5, 0) | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW 1 before a core reset", word0, word1);
    expect_level("FIRE_LOW 1 before a core reset", 4'b1111);
    word_through_reset(1'b1, 1'b0, header(REG_WRITE, CONTROL, 16'd1), 4'b0000,
                       "REG_WRITE through a core reset at FIRE_LOW 1");
    control_value(control_word(2, 0, 4'hA, 1));
    fire_low_settled("core reset at FIRE_LOW 1", word0, word1);
    check_status("core reset at FIRE_LOW 1", word0, 0, 4'hA, 0, 0, 0, 0, 0);
    check_field("core reset at FIRE_LOW 1", "errors", int'(word1[31:16]), 0);
    expect_level("core reset at FIRE_LOW 1", 4'b0000);

    // At idle, with a CONTROL write as the first access that sets bit 3
    control_write(control_word(1, 0, 4'h5, 0) | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW 1 before the second core reset", word0, word1);
    word_through_reset(1'b1, 1'b0, header(REG_WRITE, CONTROL, 16'd1), 4'b0000,
                       "REG_WRITE of FIRE_LOW 1 through a core reset");
    control_value(control_word(3, 0, 4'h3, 1) | FIRE_LOW);
    fire_low_settled("FIRE_LOW 1 written first after a core reset", word0, word1);
    check_status("FIRE_LOW 1 written first after a core reset", word0, 0, 4'h3, 0, 0, 0, 0, 0);
    expect_level("FIRE_LOW 1 written first after a core reset", 4'b1111);

    // Mid capture window, with STATUS as the first access
    send_config(1'b0);
    control_write(control_word(case_pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW 1 before a core reset mid window", word0, word1);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    wait_window(1, 100, shots_time_us(2, spacing), "core reset mid window at FIRE_LOW 1");
    if (fire_count != 2)
      fail($sformatf("core reset mid window at FIRE_LOW 1: %0d shots before the reset, 2 expected", fire_count));
    word_through_reset(1'b1, 1'b0, header(STATUS, 8'd0, 16'd0), 4'b0000, "STATUS through a core reset mid window");
    status_reply("core reset mid window at FIRE_LOW 1", word0, word1);
    check_status("core reset mid window at FIRE_LOW 1", word0, 0, 0, 0, 0, 0, 0, 0);
    expect_quiet(20.0, "after a core reset mid window at FIRE_LOW 1");
    expect_level("after a core reset mid window at FIRE_LOW 1", 4'b0000);
  endtask

  // A fabric reset keeps FIRE_LOW at idle and in a measurement
  task automatic fire_low_fabric_reset();
    logic [31:0] word0;
    logic [31:0] word1;
    int          spacing;

    // At idle, with STATUS and then a CONTROL write as the first access
    control_write(case_control | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW 1 before a fabric reset", word0, word1);
    expect_level("FIRE_LOW 1 before a fabric reset", 4'b1111);
    word_through_reset(1'b0, 1'b1, header(STATUS, 8'd0, 16'd0), 4'b1111, "STATUS through a fabric reset at FIRE_LOW 1");
    status_reply("fabric reset at FIRE_LOW 1", word0, word1);
    check_status("fabric reset at FIRE_LOW 1", word0, 0, case_mask, 0, 1, 1, 0, 0);
    expect_level("fabric reset at FIRE_LOW 1", 4'b1111);
    word_through_reset(1'b0, 1'b1, header(REG_WRITE, CONTROL, 16'd1), 4'b1111,
                       "REG_WRITE of FIRE_LOW 0 through a fabric reset");
    control_value(case_control);
    fire_low_settled("FIRE_LOW 0 written first after a fabric reset", word0, word1);
    check_status("FIRE_LOW 0 written first after a fabric reset", word0, 0, case_mask, 0, 1, 1, 0, 0);
    expect_level("FIRE_LOW 0 written first after a fabric reset", 4'b0000);

    // Mid capture window: the measurement goes on at FIRE_LOW 1
    control_write(control_word(case_pair, 0, 1, case_n) | FIRE_LOW, 1'b1);
    fire_low_settled("FIRE_LOW 1 before a fabric reset mid window", word0, word1);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    wait_window(2, 100, shots_time_us(3, spacing), "fabric reset mid window at FIRE_LOW 1");
    align_fab();
    assert_resets(1'b0, 1'b1);
    #1;
    expect_level("fabric reset mid window at FIRE_LOW 1, 1 ns into the reset", 4'b1111);
    wait_ns(299.0);
    release_resets(1'b0, 1'b1);
    cmd_abandon = 1'b0;
    collect_results(0, 1, shots_time_us(case_shots, spacing) + 100.0, "fabric reset mid window at FIRE_LOW 1");
    if (fire_count != fire_total)
      fail($sformatf("fabric reset mid window at FIRE_LOW 1: %0d shots fired, %0d expected", fire_count, fire_total));
    status_is("after a fabric reset mid window at FIRE_LOW 1", 0, 1, 0, 1, 1, 0, 0, word0, word1);
    expect_level("after a fabric reset mid window at FIRE_LOW 1", 4'b1111);
    expect_quiet(2.0, "after a fabric reset mid window at FIRE_LOW 1");
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] word0;
    logic [31:0] word1;
    int          first_index;
    int          last_index;
    int          xform;
    int          spacing;
    realtime     start_time;
    realtime     idle_start;
    realtime     full_start;
    realtime     full_end;
    realtime     stream_start;
    realtime     stream_end;
    real         rate;

    load_case("workload", 1'b1);
    start_up();
    send_config(1'b0);
    status_is("workload config", 0, case_mask, 0, 1, 1, -1, -1, word0, word1);

    // Idle window: armed and configured, both clocks running, no measurement
    idle_start = $realtime;
    expect_quiet(24.0, "idle window");
    $display("FIGURE idle_start_ns %0d", longint'(idle_start + 1000.0));
    $display("FIGURE idle_end_ns %0d", longint'(idle_start + 23000.0));

    start_time = $realtime;
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    if (verbose)
      get_status(word0, word1);
    first_index = pkt_count;
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, "workload");
    last_index = pkt_count - 1;
    if (fire_count != fire_total)
      fail($sformatf("workload fired %0d shots, %0d expected", fire_count, fire_total));

    status_is("workload end", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    check_field("workload end", "errors", int'(word1[31:16]), 0);
    xform = int'(word1[15:0]);
    if (xform < XFORM_FLOOR)
      fail($sformatf("transform cycles %0d below the %0d that the passes need", xform, XFORM_FLOOR));
    $display("FIGURE transform_cycles %0d", xform);

    // The transforms start a few cycles after the last window word and run for
    // xform cycles. The window below starts 40 cycles late and ends 40 cycles
    // early, and never reaches the first RESULT header, so that it holds only
    // the four transforms even if their strobe comes up to 40 cycles late.
    full_start = last_window_time + 40.0 * core_period;
    full_end = last_window_time + (xform - 40) * core_period;
    if (full_end > pkt_start[first_index] - 400.0)
      full_end = pkt_start[first_index] - 400.0;
    if (full_end <= full_start)
      fail("no full-load window between the last window and the first RESULT header");
    $display("FIGURE full_load_start_ns %0d", longint'(full_start));
    $display("FIGURE full_load_end_ns %0d", longint'(full_end));

    stream_start = pkt_start[first_index];
    stream_end = pkt_end[last_index];
    rate = (case_packets * PACKET_WORDS) / ((stream_end - stream_start) / 1000.0);
    note($sformatf("result stream: %0d words in %0.0f ns", case_packets * PACKET_WORDS, stream_end - stream_start));
    $display("FIGURE result_words_per_us %0.1f", rate);
    $display("FIGURE cycles %0d", longint'((stream_end - start_time) / core_period));

    // Single pair: channel 0 alone averages the same shots
    reg_write(CONTROL, control_word(case_pair, 0, 1, case_n));
    start_main(case_delay, case_interval, case_n);
    collect_results(0, 1, shots_time_us(case_shots, spacing) + 100.0, "single pair");
    $display("FIGURE single_start_ns %0d", longint'(first_window_time));
    $display("FIGURE single_end_ns %0d", longint'(last_window_time + 5.0 * core_period));
    status_is("single pair end", 0, 1, 0, 1, 1, 0, 0, word0, word1);
    expect_quiet(2.0, "workload end");
  endtask

  task automatic test_remote();
    logic [31:0] word0;
    logic [31:0] word1;
    int          triggers;
    bit          incomplete;

    load_case("remote", 1'b1);
    start_up();
    remote_triggers(triggers, incomplete);
    if (incomplete)
      fail("case remote runs out of triggers by the trigger rule");
    note($sformatf("remote: %0d triggers expected", triggers));
    send_config(1'b0);
    start_remote();
    collect_results(0, case_packets, shots_time_us(case_shots, 400) + 100.0, "remote");
    status_is("remote end", 0, case_mask, 1, 1, 1, 0, 0, word0, word1);
    check_field("remote end", "triggers", int'(word0[31:16]), triggers);
    expect_quiet(2.0, "remote end");

    load_case("remote_incomplete", 1'b1);
    remote_triggers(triggers, incomplete);
    if (!incomplete)
      fail("case remote_incomplete fills both halves by the trigger rule");
    send_config(1'b0);
    start_remote();
    expect_error(INCOMPLETE, 1, shots_time_us(case_shots, 400), "remote incomplete");
    status_is("remote incomplete end", 0, case_mask, 1, 1, 1, 1, 0, word0, word1);
    check_field("remote incomplete end", "triggers", int'(word0[31:16]), triggers);
    expect_quiet(20.0, "remote incomplete end");

    remote_threshold_edge();
    fire_low_remote();
  endtask

  // The trigger takes a sample strictly above the threshold, on every pair
  // and in every lane, down to the least significant bit.
  task automatic remote_threshold_edge();
    logic [31:0]  word0;
    logic [31:0]  word1;
    logic [191:0] crossing;
    logic [11:0]  threshold;
    string        where;
    threshold = 12'h7fe;
    play_remote = 1'b0;
    idle_word = '0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int lane = 0; lane < 4; lane++) begin
        where = $sformatf("pair %0d lane %0d", pair, lane);
        reg_write(CONTROL, 32'h0000_0014 | 32'(pair));
        reg_write(THRESHOLD, {16'd1, 4'd0, threshold});
        send_command(START);
        wait_ns(300.0);

        crossing = '0;
        crossing[48 * pair + 12 * lane +: 12] = threshold;
        @(posedge core_clk);
        #1;
        idle_word = crossing;
        wait_ns(100.0);
        #1;
        idle_word = '0;
        wait_ns(300.0);
        get_status(word0, word1);
        check_field({where, " at the threshold"}, "state", int'(word0[2:0]), 1);
        check_field({where, " at the threshold"}, "triggers", int'(word0[31:16]), 0);

        crossing[48 * pair + 12 * lane +: 12] = threshold + 12'd1;
        @(posedge core_clk);
        #1;
        idle_word = crossing;
        @(posedge core_clk);
        #1;
        idle_word = '0;
        expect_error(INCOMPLETE, 1, 20.0, {where, " one step above the threshold"});
        get_status(word0, word1);
        check_field({where, " after its trigger"}, "state", int'(word0[2:0]), 0);
        check_field({where, " after its trigger"}, "triggers", int'(word0[31:16]), 1);
      end
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] word0;
    logic [31:0] word1;
    int          index;
    int          status_index;
    int          first_index;
    int          spacing;
    realtime     deadline;

    load_case("workload", 1'b1);
    start_up();
    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);

    // Random ready with a long stop inside the first packet
    ready_mode = 2;
    ready_percent = 40;
    first_index = pkt_count;
    start_main(case_delay, case_interval, case_n);
    wait_words(0, 100, shots_time_us(case_shots, spacing) + 100.0, "backpressure");
    ready_mode = 1;
    deadline = $realtime + 4000.0;
    send_command(STATUS);
    reg_write(CONTROL, case_control);
    cmd_put(header(4'd12, 8'd0, 16'd1));
    cmd_put(header(STATUS, 8'd0, 16'd0));
    send_command(STATUS);
    if ($realtime > deadline)
      fail("commands waited on the result stream");
    wait_ns(20000.0);
    ready_mode = 2;
    collect_results(0, case_packets, 100.0, "backpressure");
    expect_error(BUSY, 2, 10.0, "errors under back-pressure");
    next_packet(STATUS_PACKET, 10.0, status_index);
    if (status_index < 0)
      fail("no STATUS reply after back-pressure");
    else
      check_status("merged status", rx_payload[pkt_first[status_index]], -1, case_mask, 0, 1, 1, -1, -1);
    // Both replies follow the packet in progress, the ERROR reply first.
    if (pkt_header[first_index + 1][31:28] != ERROR_PACKET)
      fail("ERROR reply not sent at the first packet boundary");
    if (pkt_header[first_index + 2][31:28] != STATUS_PACKET)
      fail("STATUS reply not sent right after the ERROR reply");
    expect_quiet(5.0, "after back-pressure");
    ready_mode = 0;
    status_is("after back-pressure", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    check_field("after back-pressure", "errors", int'(word1[31:16]), 2);

    // ABORT behind a stalled packet
    start_main(case_delay, case_interval, case_n);
    wait_words(0, 50, shots_time_us(case_shots, spacing) + 100.0, "abort");
    ready_mode = 1;
    deadline = $realtime + 4000.0;
    send_command(STATUS);
    send_command(ABORT);
    send_command(STATUS);
    for (int i = 0; i < 30; i++)
      reg_write(OFFSET0 + 8'(i % 4), shadow[OFFSET0 + 8'(i % 4)]);
    if ($realtime > deadline)
      fail("ABORT and the commands behind it waited on the result stream");
    wait_ns(10000.0);
    ready_mode = 0;
    next_packet(RESULT_PACKET, 20.0, index);
    if (index < 0)
      fail("RESULT packet in progress at ABORT not completed");
    else
      compare_result(index, 0, "packet in progress at ABORT");
    next_packet(STATUS_PACKET, 10.0, status_index);
    if (status_index < 0)
      fail("no STATUS reply after ABORT");
    expect_quiet(40.0, "after ABORT");
    if (fire_count != fire_total)
      fail($sformatf("ABORT run fired %0d shots, %0d expected", fire_count, fire_total));
    status_is("after ABORT", 0, case_mask, 0, 1, 1, 0, 1, word0, word1);
    check_field("after ABORT", "errors", int'(word1[31:16]), 2);

    // ABORT during the transforms, then START at once: the channels drop
    // their transforms, and the next measurement's results are whole.
    clear_stream();
    start_main(case_delay, case_interval, case_n);
    deadline = $realtime + (shots_time_us(case_shots, spacing) + 100.0) * 1000.0;
    do begin
      if ($realtime > deadline)
        give_up("ABORT in the transform: the transforms never started");
      get_status(word0, word1);
    end while (word0[2:0] != 3'd2);
    wait_ns(5000.0);
    send_command(ABORT);
    first_index = pkt_count;
    start_main(case_delay, case_interval, case_n);
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0,
                    "restart after ABORT in the transform");
    if (fire_count != fire_total)
      fail($sformatf("restart after ABORT fired %0d shots, %0d expected", fire_count, fire_total));
    expect_quiet(5.0, "after the restart");
    status_is("after the restart", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    check_field("after the restart", "errors", int'(word1[31:16]), 2);
  endtask

  // Error code of each bad command sent while the stream is blocked
  int sent_codes [$];

  task automatic bad_command(input int code);
    case (code)
      UNKNOWN: begin
        cmd_put(header(4'd7, 8'd0, 16'd2));
        cmd_put(header(STATUS, 8'd0, 16'd0));
        cmd_put(header(STATUS, 8'd0, 16'd0));
      end
      LENGTH: begin
        cmd_put(header(REG_WRITE, CONTROL, 16'd2));
        cmd_put(32'h0000_00F0);
        cmd_put(header(STATUS, 8'd0, 16'd0));
      end
      ADDRESS: begin
        cmd_put(header(REG_WRITE, 8'h04, 16'd1));
        cmd_put(32'h0000_00F0);
      end
      default: give_up("bench: no bad command for that code");
    endcase
    sent_codes.push_back(code);
  endtask

  task automatic test_commands();
    logic [31:0] word0;
    logic [31:0] word1;
    int          index;
    int          position;
    int          status_count;
    int          total;
    int          spacing;
    realtime     deadline;

    load_case("workload", 1'b1);
    start_up();

    // Status after reset
    get_status(word0, word1);
    check_status("after reset", word0, 0, 0, 0, 0, 0, 0, 0);
    check_field("after reset", "triggers", int'(word0[31:16]), 0);
    check_field("after reset", "transform cycles", int'(word1[15:0]), 0);
    check_field("after reset", "errors", int'(word1[31:16]), 0);

    // Malformed and refused commands, one at a time
    cmd_put(header(4'd0, 8'd0, 16'd0));
    expect_error(UNKNOWN, 1, 5.0, "type 0");
    bad_command(UNKNOWN);
    expect_error(UNKNOWN, 1, 5.0, "type 7 with STATUS payload");
    cmd_put(header(4'd15, 8'd0, 16'd1));
    cmd_put(header(START, 8'd0, 16'd0));
    expect_error(UNKNOWN, 1, 5.0, "type 15");
    cmd_put(header(REG_WRITE, CONTROL, 16'd0));
    expect_error(LENGTH, 1, 5.0, "short REG_WRITE");
    bad_command(LENGTH);
    expect_error(LENGTH, 1, 5.0, "long REG_WRITE");
    cmd_put(header(START, 8'd0, 16'd1));
    cmd_put(header(STATUS, 8'd0, 16'd0));
    expect_error(LENGTH, 1, 5.0, "long START");
    cmd_put(header(STATUS, 8'd0, 16'd1));
    cmd_put(header(STATUS, 8'd0, 16'd0));
    expect_error(LENGTH, 1, 5.0, "long STATUS");
    cmd_put(header(ABORT, 8'd0, 16'd2));
    cmd_put(32'd0);
    cmd_put(32'd0);
    expect_error(LENGTH, 1, 5.0, "long ABORT");
    cmd_put(header(TWIDDLE_LOAD, 8'd0, 16'd4));
    repeat (4) cmd_put(table_word(TWIDDLE_LOAD, 0));
    expect_error(LENGTH, 1, 5.0, "short TWIDDLE_LOAD");
    cmd_put(header(REF_LOAD, 8'd0, 16'd3));
    repeat (3) cmd_put(table_word(REF_LOAD, 0));
    expect_error(LENGTH, 1, 5.0, "short REF_LOAD");
    bad_command(ADDRESS);
    expect_error(ADDRESS, 1, 5.0, "register 0x04");
    reg_write(8'h0F, 32'h1);
    expect_error(ADDRESS, 1, 5.0, "register 0x0F");
    reg_write(8'h14, 32'h1);
    expect_error(ADDRESS, 1, 5.0, "register 0x14");
    reg_write(8'hFF, 32'h1);
    expect_error(ADDRESS, 1, 5.0, "register 0xFF");
    send_command(START);
    expect_error(NOT_READY, 1, 5.0, "START with no mask and no tables");
    expect_quiet(2.0, "malformed commands");
    status_is("after malformed commands", 0, 0, 0, 0, 0, 0, 0, word0, word1);
    check_field("after malformed commands", "errors", int'(word1[31:16]), 15);

    // Registers and table flags
    reg_write(CONTROL, control_word(2, 1, 4'hA, 3));
    status_is("CONTROL written", 0, 4'hA, 1, 0, 0, 0, 0, word0, word1);
    send_command(START);
    expect_error(NOT_READY, 1, 5.0, "START with no tables");
    send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
    status_is("twiddle loaded", 0, 4'hA, 1, 1, 0, 0, 0, word0, word1);
    send_command(START);
    expect_error(NOT_READY, 1, 5.0, "START with no reference table");
    send_table(REF_LOAD, REFERENCE_WORDS);
    status_is("both tables loaded", 0, 4'hA, 1, 1, 1, 0, 0, word0, word1);
    cmd_put(header(TWIDDLE_LOAD, 8'd0, 16'd257));
    repeat (257) cmd_put(32'h7FFF_0000);
    expect_error(LENGTH, 1, 5.0, "long TWIDDLE_LOAD");
    cmd_put(header(REF_LOAD, 8'd0, 16'd1023));
    repeat (1023) cmd_put(32'h0000_7FFF);
    expect_error(LENGTH, 1, 15.0, "short REF_LOAD");
    status_is("tables kept after malformed loads", 0, 4'hA, 1, 1, 1, 0, 0, word0, word1);
    reg_write(CONTROL, control_word(2, 0, 0, 3));
    send_command(START);
    expect_error(NOT_READY, 1, 5.0, "START with an empty mask");
    send_command(ABORT);
    expect_quiet(2.0, "ABORT at idle");
    status_is("after refused STARTs", 0, 0, 0, 1, 1, 0, 0, word0, word1);
    check_field("after refused STARTs", "errors", int'(word1[31:16]), 20);

    // Error and status merging behind a blocked stream
    ready_mode = 1;
    sent_codes.delete();
    deadline = $realtime + 20000.0;
    for (int i = 0; i < 40; i++)
      bad_command((i % 3 == 0) ? UNKNOWN : ((i % 3 == 1) ? LENGTH : ADDRESS));
    repeat (3) send_command(STATUS);
    if ($realtime > deadline)
      fail("commands waited on the result stream while it was blocked");
    wait_ns(2000.0);
    ready_mode = 0;
    wait_ns(5000.0);
    position = 0;
    total = 0;
    while (error_list.size() > 0) begin
      next_packet(ERROR_PACKET, 1.0, index);
      if (position >= sent_codes.size())
        fail("more errors reported than commands refused");
      else if (int'(pkt_header[index][23:16]) != sent_codes[position])
        fail($sformatf("merged ERROR code %0d, the first error it covers has code %0d",
                       pkt_header[index][23:16], sent_codes[position]));
      position += int'(rx_payload[pkt_first[index]][15:0]);
      total++;
    end
    if (position != 40)
      fail($sformatf("ERROR packets count %0d errors, 40 were made", position));
    note($sformatf("40 errors came in %0d ERROR packets", total));
    status_count = status_list.size();
    if (status_count != 1)
      fail($sformatf("%0d STATUS packets for three merged requests, 1 expected", status_count));
    clear_stream();
    status_is("after merging", 0, 0, 0, 1, 1, 0, 0, word0, word1);
    check_field("after merging", "errors", int'(word1[31:16]), 60);

    // Commands during a measurement, on the tables that the refused loads left alone
    send_registers();
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    wait_window(1, FIRST_LINE, shots_time_us(2, spacing), "busy test");
    status_is("averaging", 1, case_mask, 0, 1, 1, -1, -1, word0, word1);
    reg_write(CONTROL, control_word(case_pair, 0, 1, 0));
    expect_error(BUSY, 1, 5.0, "REG_WRITE while averaging");
    send_command(START);
    expect_error(BUSY, 1, 5.0, "START while averaging");
    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "busy test");
    wait_ns(300.0 * core_period);
    status_is("transform", 2, case_mask, 0, 1, 1, -1, -1, word0, word1);
    cmd_put(header(TWIDDLE_LOAD, 8'd0, 16'd256));
    repeat (256) cmd_put(32'h0000_7FFF);
    expect_error(BUSY, 1, 5.0, "TWIDDLE_LOAD during the transform");
    wait_words(0, 1, 200.0, "busy test");
    ready_mode = 1;
    cmd_put(header(REF_LOAD, 8'd0, 16'd1024));
    repeat (1024) cmd_put(32'h4000_4000);
    send_command(STATUS);
    ready_mode = 0;
    collect_results(0, case_packets, 60.0, "results after refused loads");
    expect_error(BUSY, 1, 5.0, "REF_LOAD during the readout");
    next_packet(STATUS_PACKET, 5.0, index);
    if (index < 0)
      fail("no STATUS reply during the readout");
    else
      check_status("readout", rx_payload[pkt_first[index]], 3, case_mask, 0, 1, 1, -1, -1);
    expect_quiet(2.0, "after the busy test");
    status_is("after the busy test", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    check_field("after the busy test", "errors", int'(word1[31:16]), 64);
    command_fifo_full();
    fire_low_commands();
  endtask

  // The core clock stops while the fabric keeps offering commands. The command
  // FIFO fills, cmd_ready falls, and once the clock returns every word taken is
  // decoded once and in order. Each round of 21 words starts the FIFO at
  // another read pointer modulo 4. A value word read as a header would be an
  // unknown type (15), so a lost, doubled or reordered word gives an ERROR.
  task automatic command_fifo_full();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] value;
    int          errors_before;
    int          taken_before;
    int          held_taken;
    get_status(word0, word1);
    errors_before = int'(word1[31:16]);
    clear_stream();
    for (int round = 0; round < 4; round++) begin
      @(negedge core_clk);
      core_hold = 1'b1;
      taken_before = cmd_taken;
      fork
        begin
          for (int unit = 0; unit < 7; unit++) begin
            value = 32'hF000_0000 | 32'(16 * round + unit);
            reg_write(THRESHOLD, value);
            send_command(STATUS);
          end
        end
        begin
          wait_ns(40.0 * fab_period);
          held_taken = cmd_taken - taken_before;
          if (cmd_ready !== 1'b0)
            fail($sformatf("core clock held, round %0d: cmd_ready high after %0d words", round, held_taken));
          if (held_taken != 16)
            fail($sformatf("core clock held, round %0d: %0d words taken, 16 expected", round, held_taken));
          else if (verbose)
            note($sformatf("core clock held, round %0d: %0d words taken", round, held_taken));
          core_hold = 1'b0;
        end
      join
      wait_ns(1000.0);
    end
    if (error_list.size() > 0)
      fail($sformatf("core clock held: %0d ERROR packets, first code %0d count %0d", error_list.size(),
                     pkt_header[error_list[0]][23:16], rx_payload[pkt_first[error_list[0]]][15:0]));
    if (status_list.size() == 0)
      fail("core clock held: no STATUS reply");
    clear_stream();
    get_status(word0, word1);
    check_field("after the held core clock", "errors", int'(word1[31:16]), errors_before);
    check_status("after the held core clock", word0, 0, case_mask, 0, 1, 1, -1, -1);
  endtask

  task automatic test_limits();
    logic [31:0] word0;
    logic [31:0] word1;

    // One shot per phase, DELAY 0 and INTERVAL 5, which act as 1 and 269
    load_case("distinct", 1'b1);
    start_up();
    send_config(1'b0);
    reg_write(DELAY, 32'd0);
    reg_write(INTERVAL, 32'd5);
    start_main(0, 5, case_n);
    collect_results(0, case_packets, 200.0, "distinct");
    if (fire_count != 2)
      fail($sformatf("one-shot measurement fired %0d shots", fire_count));
    expect_quiet(2.0, "distinct end");

    // 256 shots per phase, shots code 15 acting as 8, back-to-back windows
    load_case("maxshots", 1'b1);
    send_config(1'b0);
    reg_write(CONTROL, control_word(case_pair, 0, case_mask, 15));
    reg_write(INTERVAL, 32'd1);
    start_main(case_delay, 1, 15);
    collect_results(0, case_packets, shots_time_us(case_shots, case_delay + WINDOW_GUARD) + 100.0, "maxshots");
    if (fire_count != 512)
      fail($sformatf("maxshots fired %0d shots, 512 expected", fire_count));
    status_is("maxshots end", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    expect_quiet(2.0, "maxshots end");
  endtask

  task automatic test_fullscale();
    int spacing;
    load_case("fullscale", 1'b1);
    start_up();
    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, "fullscale");
    expect_quiet(2.0, "fullscale end");

    load_case("pulse", 1'b1);
    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, "pulse");
    expect_quiet(2.0, "pulse end");

    // Partial sums above the final ones: only the last shots set the normalization
    load_case("cancel", 1'b1);
    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    start_main(case_delay, case_interval, case_n);
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, "cancel");
    expect_quiet(2.0, "cancel end");
  endtask

  // Offers words from the first, carries on across resets, and records when each was taken.
  realtime word_time [8];

  task automatic offer_words(input logic [31:0] words [8], input int count);
    bit taken;
    for (int i = 0; i < 8; i++)
      word_time[i] = -1.0;
    for (int i = 0; i < count; i++) begin
      cmd_offer(words[i], taken);
      if (!taken)
        return;
      word_time[i] = $realtime;
    end
  endtask

  task automatic first_status_after(input string where, input realtime released, output logic [31:0] word0,
                                    output logic [31:0] word1);
    realtime taken;
    get_status(word0, word1);
    taken = cmd_taken_time;
    if (taken - released > (READY_AFTER_RESET + 1) * fab_period)
      fail($sformatf("%s: first command word taken %0.1f ns after the reset ended", where, taken - released));
  endtask

  task automatic test_reset_core();
    logic [31:0] word0;
    logic [31:0] word1;
    int          index;
    int          start_words;
    int          spacing;
    realtime     released;
    realtime     last_taken;

    load_case("workload", 1'b1);
    start_up();
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);

    // Mid twiddle load, with the rest of the load offered across the reset
    start_words = cmd_taken;
    fork
      send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
      begin
        while (cmd_taken < start_words + 101)
          @(posedge fab_clk);
        #2;
        assert_resets(1'b1, 1'b0);
        wait_ns(300.0);
        release_resets(1'b1, 1'b0);
      end
    join
    cmd_abandon = 1'b0;
    last_taken = cmd_taken_time;
    expect_error(CUT, 1, 5.0, "core reset mid twiddle load");
    if (pkt_count > 0 && pkt_start[pkt_count - 1] < last_taken)
      fail("CUT reported before the rest of the cut load was taken");
    status_is("after core reset mid load", 0, 0, 0, 0, 0, 0, 0, word0, word1);
    expect_quiet(1.0, "after core reset mid load");

    // Mid REG_WRITE: header taken, value offered in the first cycle after the reset
    cmd_put(header(REG_WRITE, CONTROL, 16'd1));
    reset_pulse(1'b1, 1'b0, 160.0);
    released = $realtime;
    cmd_put(control_word(1, 0, 4'hF, 2));
    if (cmd_taken_time - released > (READY_AFTER_RESET + 1) * fab_period)
      fail($sformatf("first word after a core reset taken %0.1f ns after it ended", cmd_taken_time - released));
    expect_error(CUT, 1, 5.0, "core reset mid REG_WRITE");
    status_is("after core reset mid REG_WRITE", 0, 0, 0, 0, 0, 0, 0, word0, word1);
    reg_write(CONTROL, control_word(1, 0, 4'h5, 2));
    status_is("REG_WRITE after the cut", 0, 4'h5, 0, 0, 0, 0, 0, word0, word1);
    expect_quiet(1.0, "after core reset mid REG_WRITE");

    // Mid capture window
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    wait_window(2, 100, shots_time_us(3, spacing), "core reset mid window");
    reset_pulse(1'b1, 1'b0, 200.0);
    released = $realtime;
    first_status_after("core reset mid window", released, word0, word1);
    check_status("after core reset mid window", word0, 0, 0, 0, 0, 0, 0, 0);
    expect_quiet(40.0, "after core reset mid window");

    // Mid transform
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "core reset mid transform");
    wait_ns(400.0 * core_period);
    reset_pulse(1'b1, 1'b0, 200.0);
    released = $realtime;
    first_status_after("core reset mid transform", released, word0, word1);
    check_status("after core reset mid transform", word0, 0, 0, 0, 0, 0, 0, 0);
    check_field("after core reset mid transform", "transform cycles", int'(word1[15:0]), 0);
    expect_quiet(40.0, "after core reset mid transform");

    // Mid result packet with a word held on res_data
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    wait_words(1, 200, shots_time_us(case_shots, spacing) + 100.0, "core reset mid packet");
    ready_mode = 1;
    repeat (20) @(posedge fab_clk);
    if (res_valid !== 1'b1)
      fail("no word offered before the core reset");
    reset_pulse(1'b1, 1'b0, 300.0);
    wait_ns(2000.0);
    ready_mode = 0;
    next_packet(RESULT_PACKET, 20.0, index);
    if (index < 0)
      give_up("first packet missing");
    compare_result(index, 0, "core reset mid packet");
    next_packet(RESULT_PACKET, 20.0, index);
    if (index < 0)
      give_up("packet cut by the core reset not completed");
    check_padded(index, 1, "core reset with res_ready low");
    expect_quiet(40.0, "after core reset mid packet");

    // Mid result packet while words flow
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    wait_words(0, 300, shots_time_us(case_shots, spacing) + 100.0, "core reset while streaming");
    reset_pulse(1'b1, 1'b0, 160.0);
    next_packet(RESULT_PACKET, 20.0, index);
    if (index < 0)
      give_up("packet cut by the core reset not completed");
    check_padded(index, 0, "core reset while streaming");
    expect_quiet(40.0, "after core reset while streaming");
    status_is("reset_core end", 0, 0, 0, 0, 0, 0, 0, word0, word1);
    fire_low_core_reset();
  endtask

  task automatic test_reset_fab();
    logic [31:0] word0;
    logic [31:0] word1;
    int          index;
    int          start_words;
    int          spacing;
    realtime     released;

    load_case("workload", 1'b1);
    start_up();
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);

    // Mid twiddle load: the load is abandoned with the fabric side
    send_table(REF_LOAD, REFERENCE_WORDS);
    start_words = cmd_taken;
    fork
      send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
      begin
        while (cmd_taken < start_words + 120)
          @(posedge fab_clk);
        #2;
        assert_resets(1'b0, 1'b1);
        wait_ns(300.0);
        release_resets(1'b0, 1'b1);
      end
    join
    cmd_abandon = 1'b0;
    released = $realtime;
    first_status_after("fabric reset mid twiddle load", released, word0, word1);
    check_status("after fabric reset mid twiddle load", word0, 0, 0, 0, 0, 1, 0, 0);
    expect_quiet(2.0, "after fabric reset mid twiddle load");

    // Mid reference load: a valid table turns invalid
    send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
    start_words = cmd_taken;
    fork
      send_table(REF_LOAD, REFERENCE_WORDS);
      begin
        while (cmd_taken < start_words + 500)
          @(posedge fab_clk);
        #2;
        assert_resets(1'b0, 1'b1);
        wait_ns(300.0);
        release_resets(1'b0, 1'b1);
      end
    join
    cmd_abandon = 1'b0;
    released = $realtime;
    first_status_after("fabric reset mid load", released, word0, word1);
    check_status("after fabric reset mid load", word0, 0, 0, 0, 1, 0, 0, 0);
    expect_quiet(2.0, "after fabric reset mid load");

    // Mid REG_WRITE
    cmd_put(header(REG_WRITE, CONTROL, 16'd1));
    reset_pulse(1'b0, 1'b1, 300.0);
    status_is("after fabric reset mid REG_WRITE", 0, 0, 0, 1, 0, 0, 0, word0, word1);
    reg_write(CONTROL, control_word(0, 0, 4'h5, 1));
    status_is("REG_WRITE after the fabric reset", 0, 4'h5, 0, 1, 0, 0, 0, word0, word1);

    // Waiting replies are dropped
    ready_mode = 1;
    send_command(STATUS);
    cmd_put(header(4'd9, 8'd0, 16'd0));
    wait_ns(1000.0);
    reset_pulse(1'b0, 1'b1, 300.0);
    ready_mode = 0;
    expect_quiet(3.0, "replies waiting at a fabric reset");

    // Mid capture window: the measurement goes on
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    wait_window(2, 100, shots_time_us(3, spacing), "fabric reset mid window");
    reset_pulse(1'b0, 1'b1, 300.0);
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, "fabric reset mid window");
    if (fire_count != fire_total)
      fail($sformatf("fabric reset mid window: %0d shots fired, %0d expected", fire_count, fire_total));
    expect_quiet(2.0, "after fabric reset mid window");

    // Mid transform
    start_main(case_delay, case_interval, case_n);
    wait_window(case_shots - 1, LAST_LINE, shots_time_us(case_shots, spacing), "fabric reset mid transform");
    wait_ns(400.0 * core_period);
    reset_pulse(1'b0, 1'b1, 300.0);
    collect_results(0, case_packets, 100.0, "fabric reset mid transform");
    expect_quiet(2.0, "after fabric reset mid transform");

    // Mid result packet: the packet is sent again in full
    start_main(case_delay, case_interval, case_n);
    wait_words(1, 200, shots_time_us(case_shots, spacing) + 100.0, "fabric reset mid packet");
    reset_pulse(1'b0, 1'b1, 300.0);
    next_packet(RESULT_PACKET, 1.0, index);
    if (index < 0)
      fail("packet 0 missing");
    else
      compare_result(index, 0, "fabric reset mid packet");
    next_packet(RESULT_PACKET, 1.0, index);
    if (index < 0 || !pkt_cut[index])
      fail("the packet in progress at the fabric reset was not cut at the receiver");
    collect_results(1, case_packets - 1, 60.0, "after fabric reset mid packet");
    expect_quiet(2.0, "after fabric reset mid packet");
    status_is("reset_fab end", 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    fire_low_fabric_reset();
  endtask

  task automatic random_traffic(input real length_ns);
    random_inputs = 1'b1;
    ready_mode = 3;
    random_samples = 1'b1;
    wait_ns(length_ns);
  endtask

  task automatic quiet_inputs();
    random_inputs = 1'b0;
    random_samples = 1'b0;
    cmd_valid = 1'b0;
  endtask

  task automatic test_reset_both();
    logic [31:0] word0;
    logic [31:0] word1;
    realtime     released;
    real         skew;

    load_case("distinct", 1'b1);

    // Round 0 starts from the state at time zero, before any clock edge, with
    // random inputs through the reset. Later rounds cut random traffic with
    // both resets at the minimum length, edges skewed either way.
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #1;
    for (int round = 0; round < 4; round++) begin
      random_inputs = 1'b1;
      random_samples = 1'b1;
      ready_mode = 3;
      if (round > 0) begin
        random_traffic(200.0 + $urandom_range(400));
        align_fab();
      end
      skew = (round == 0) ? 0.0 : $urandom_range(30) * 1.0;
      if (round % 2 == 0) begin
        core_rst_n = 1'b0;
        #(skew);
        fab_rst_n = 1'b0;
        wait_ns(160.0);
        core_rst_n = 1'b1;
        #(skew);
        fab_rst_n = 1'b1;
      end else begin
        fab_rst_n = 1'b0;
        #(skew);
        core_rst_n = 1'b0;
        wait_ns(160.0);
        fab_rst_n = 1'b1;
        #(skew);
        core_rst_n = 1'b1;
      end
      released = $realtime;
      quiet_inputs();
      ready_mode = 0;
      clear_stream();
        first_status_after($sformatf("random start %0d", round), released, word0, word1);
      check_status($sformatf("random start %0d", round), word0, 0, 0, 0, 0, 0, 0, 0);
      check_field("random start", "triggers", int'(word0[31:16]), 0);
      check_field("random start", "transform cycles", int'(word1[15:0]), 0);
      check_field("random start", "errors", int'(word1[31:16]), 0);
      expect_quiet(3.0, $sformatf("after random start %0d", round));
    end

    // Core reset alone at the minimum length, once the load is seen complete
    send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
    status_is("twiddle loaded", 0, 0, 0, 1, 0, 0, 0, word0, word1);
    reset_pulse(1'b1, 1'b0, 160.0);
    released = $realtime;
    first_status_after("core reset alone", released, word0, word1);
    check_status("core reset alone", word0, 0, 0, 0, 0, 0, 0, 0);
    expect_quiet(2.0, "core reset alone");

    // Fabric reset alone at the minimum length
    send_table(TWIDDLE_LOAD, TWIDDLE_WORDS);
    reg_write(CONTROL, control_word(0, 1, 4'h3, 0));
    status_is("CONTROL written", 0, 4'h3, 1, 1, 0, 0, 0, word0, word1);
    reset_pulse(1'b0, 1'b1, 160.0);
    released = $realtime;
    first_status_after("fabric reset alone", released, word0, word1);
    check_status("fabric reset alone", word0, 0, 4'h3, 1, 1, 0, 0, 0);
    expect_quiet(2.0, "fabric reset alone");

    // Both together at the minimum length in mid load
    fork
      send_table(REF_LOAD, REFERENCE_WORDS);
      begin
        wait_ns(3000.0);
        align_fab();
        assert_resets(1'b1, 1'b1);
        wait_ns(160.0);
        release_resets(1'b1, 1'b1);
      end
    join
    cmd_abandon = 1'b0;
    released = $realtime;
    first_status_after("both resets", released, word0, word1);
    check_status("both resets", word0, 0, 0, 0, 0, 0, 0, 0);
    check_field("both resets", "errors", int'(word1[31:16]), 0);
    expect_quiet(2.0, "both resets");

    // A measurement after all of it
    send_config(1'b0);
    start_main(case_delay, case_interval, case_n);
    collect_results(0, case_packets, 200.0, "measurement after the resets");
    expect_quiet(2.0, "reset_both end");
  endtask

  // Sweeps a reset over the crossing of one REG_WRITE or one STATUS reply.
  task automatic test_reset_sweep();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] words [8];
    realtime     asserted;
    realtime     released;
    realtime     offered;
    int          errors;
    int          cuts;
    int          index;
    int          mask;
    int          outcomes [4];
    string       where;

    load_case("workload", 1'b0);
    start_up();
    words[0] = header(REG_WRITE, CONTROL, 16'd1);
    words[1] = control_word(0, 0, 4'hF, 0);
    for (int i = 2; i < 8; i++)
      words[i] = 32'd0;

    // Core reset over a command's crossing
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 32; step++) begin
      where = $sformatf("core reset sweep step %0d", step);
      reset_pulse(1'b1, 1'b1, 160.0);
      clear_stream();
      align_fab();
      offered = $realtime;
      fork
        offer_words(words, 2);
        begin
          wait_ns(2.0 + step * core_period / 2.0);
          asserted = $realtime;
          assert_resets(1'b1, 1'b0);
          wait_ns(160.0);
          release_resets(1'b1, 1'b0);
          released = $realtime;
        end
      join
      cmd_abandon = 1'b0;
      wait_ns(300.0);
      get_status(word0, word1);
      mask = int'(word0[7:4]);
      errors = error_list.size();
      cuts = 0;
      while (error_list.size() > 0) begin
        next_packet(ERROR_PACKET, 1.0, index);
        if (pkt_header[index][23:16] == 8'(CUT))
          cuts++;
        else
          fail($sformatf("%s: ERROR code %0d", where, pkt_header[index][23:16]));
      end
      if (word_time[0] >= released) begin
        if (mask != 4'hF || cuts != 0)
          fail($sformatf("%s: command after the reset gave mask %h and %0d CUT errors", where, mask, cuts));
      end else if (word_time[0] < asserted && word_time[1] >= released) begin
        if (mask != 0 || cuts != 1)
          fail($sformatf("%s: cut command gave mask %h and %0d CUT errors", where, mask, cuts));
      end else begin
        if (cuts > 1 || (mask != 0 && cuts != 0) || (mask != 0 && mask != 4'hF))
          fail($sformatf("%s: mask %h with %0d CUT errors", where, mask, cuts));
        if (word_time[1] < asserted && mask != 0)
          fail($sformatf("%s: a command taken before the core reset survived it", where));
      end
      outcomes[(mask != 0 ? 2 : 0) + (cuts != 0 ? 1 : 0)]++;
      check_status(where, word0, 0, -1, 0, 0, 0, 0, 0);
      expect_quiet(0.5, where);
    end
    note($sformatf("core reset sweep: %0d lost, %0d cut, %0d taken after the reset", outcomes[0], outcomes[1],
                   outcomes[2]));

    // Fabric reset over the same crossing; the bench drops the command with its fabric side
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 32; step++) begin
      where = $sformatf("fabric reset sweep step %0d", step);
      reset_pulse(1'b1, 1'b1, 160.0);
      clear_stream();
      align_fab();
      fork
        offer_words(words, 2);
        begin
          wait_ns(2.0 + step * core_period / 2.0);
          asserted = $realtime;
          assert_resets(1'b0, 1'b1);
          wait_ns(160.0);
          release_resets(1'b0, 1'b1);
        end
      join
      cmd_abandon = 1'b0;
      wait_ns(300.0);
      get_status(word0, word1);
      mask = int'(word0[7:4]);
      if (mask != 0 && mask != 4'hF)
        fail($sformatf("%s: mask %h", where, mask));
      if (mask == 4'hF && !(word_time[1] >= 0.0 && word_time[1] < asserted))
        fail($sformatf("%s: REG_WRITE took effect without its value", where));
      outcomes[(mask != 0) ? 1 : 0]++;
      check_status(where, word0, 0, -1, 0, 0, 0, 0, 0);
      expect_quiet(0.5, where);
    end
    note($sformatf("fabric reset sweep: %0d dropped, %0d written", outcomes[0], outcomes[1]));

    // Core reset over a STATUS reply's crossing
    for (int i = 0; i < 4; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 24; step++) begin
      where = $sformatf("reply sweep step %0d", step);
      reset_pulse(1'b1, 1'b1, 160.0);
      clear_stream();
      align_fab();
      fork
        send_command(STATUS);
        begin
          wait_ns(12.0 + step * core_period / 2.0);
          assert_resets(1'b1, 1'b0);
          wait_ns(160.0);
          release_resets(1'b1, 1'b0);
        end
      join
      cmd_abandon = 1'b0;
      wait_ns(500.0);
      if (status_list.size() > 0)
        outcomes[(rx_payload[pkt_first[status_list[0]] + 1] === FILL_WORD) ? 1 : 0]++;
      else
        outcomes[2]++;
      while (status_list.size() > 0) begin
        next_packet(STATUS_PACKET, 1.0, index);
        if (index < 0 || pkt_cut[index]) begin
          fail({where, ": STATUS reply not completed"});
        end else begin
          for (int i = 0; i < 2; i++)
            if (rx_payload[pkt_first[index] + i] !== 32'd0 && rx_payload[pkt_first[index] + i] !== FILL_WORD)
              fail($sformatf("%s: STATUS word %0d is %s", where, i, hex(rx_payload[pkt_first[index] + i])));
        end
      end
      while (error_list.size() > 0) begin
        next_packet(ERROR_PACKET, 1.0, index);
        if (pkt_header[index][23:16] != 8'(CUT))
          fail($sformatf("%s: ERROR code %0d", where, pkt_header[index][23:16]));
      end
      get_status(word0, word1);
      check_status(where, word0, 0, 0, 0, 0, 0, 0, 0);
      expect_quiet(0.5, where);
    end
    note($sformatf("reply sweep: %0d replies whole, %0d padded, %0d lost", outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // ABORT DURING THE READOUT
  logic [31:0] stored_twiddle [2][TWIDDLE_WORDS];
  logic [31:0] stored_reference [2][REFERENCE_WORDS];
  logic [31:0] burst [$];   // ABORT and the words right behind it
  int          burst_start = -1;

  task automatic store_tables(input int slot);
    for (int i = 0; i < TWIDDLE_WORDS; i++)
      stored_twiddle[slot][i] = table_word(TWIDDLE_LOAD, i);
    for (int i = 0; i < REFERENCE_WORDS; i++)
      stored_reference[slot][i] = table_word(REF_LOAD, i);
  endtask

  task automatic queue_table(input logic [3:0] kind, input int slot);
    int words;
    words = (kind == TWIDDLE_LOAD) ? TWIDDLE_WORDS : REFERENCE_WORDS;
    burst.push_back(header(kind, 8'd0, 16'(words)));
    for (int i = 0; i < words; i++)
      burst.push_back((kind == TWIDDLE_LOAD) ? stored_twiddle[slot][i] : stored_reference[slot][i]);
  endtask

  // Back to back, the core clock stops until the command FIFO holds the first 16
  // words of the burst, so that the decoder meets them in consecutive cycles
  // and not at the fabric's slower word rate.
  task automatic send_burst(input bit back_to_back);
    int taken_before;
    int held;
    taken_before = cmd_taken;
    held = (burst.size() < 16) ? burst.size() : 16;
    if (back_to_back) begin
      @(negedge core_clk);
      core_hold = 1'b1;
    end
    fork
      begin
        foreach (burst[i]) begin
          cmd_put(burst[i]);
          if (i == burst_start)
            start_cycle = core_cycle;
        end
      end
      begin
        while (cmd_taken < taken_before + held)
          @(posedge fab_clk);
        core_hold = 1'b0;
      end
    join
  endtask

  // kind 0 puts a twiddle load right behind ABORT, kind 1 a reference load and
  // kind 2 START. A load is followed by the other table, the registers and
  // START of the other case.
  task automatic abort_schedule(input int kind, input bit back_to_back, input int packet, input int word,
                                inout int current);
    logic [31:0] word0;
    logic [31:0] word1;
    string       cases [2];
    string       kinds [3];
    string       spacing_name;
    string       where;
    int          next;
    int          index;
    int          first_index;
    int          spacing;

    cases = '{"workload", "restart"};
    kinds = '{"TWIDDLE_LOAD", "REF_LOAD", "START"};
    spacing_name = back_to_back ? "back to back" : "streamed";
    where = $sformatf("%s behind ABORT (%s) at packet %0d word %0d", kinds[kind], spacing_name, packet, word);
    spacing = max_int(case_interval, 1 + WINDOW_GUARD);
    clear_stream();
    start_main(1, case_interval, case_n);
    wait_words(packet, word, shots_time_us(case_shots, spacing) + 100.0, where);

    // Burst
    next = (kind == 2) ? current : 1 - current;
    burst.delete();
    burst_start = -1;
    burst.push_back(header(ABORT, 8'd0, 16'd0));
    case (kind)
      0: begin
        queue_table(TWIDDLE_LOAD, next);
        queue_table(REF_LOAD, next);
      end
      1: begin
        queue_table(REF_LOAD, next);
        queue_table(TWIDDLE_LOAD, next);
      end
      default: begin
        burst_start = burst.size();
        burst.push_back(header(START, 8'd0, 16'd0));
        expect_shots(0, 1, case_interval, case_n, case_pair);
        play_main = 1'b1;
      end
    endcase

    // The packets sent before ABORT and the one in progress are whole.
    fork
      send_burst(back_to_back);
      for (int k = 0; k <= packet; k++) begin
        next_packet(RESULT_PACKET, 40.0, index);
        if (index < 0)
          fail($sformatf("%s: RESULT packet %0d of the ended measurement not completed", where, k));
        else
          compare_result(index, k, {where, ", ended measurement"});
      end
    join
    if (result_list.size() > 0)
      fail($sformatf("%s: RESULT packet %s sent after the one in progress at ABORT", where,
                     hex(pkt_header[result_list[0]])));

    // New measurement
    if (kind != 2) begin
      current = next;
      load_case(cases[current], 1'b1);
      send_registers();
      reg_write(DELAY, 32'd1);
      start_main(1, case_interval, case_n);
    end
    first_index = pkt_count;
    collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0, where);
    if (fire_count != fire_total)
      fail($sformatf("%s: %0d shots fired, %0d expected", where, fire_count, fire_total));
    if (pkt_count > first_index && pkt_start[first_index] < last_window_time)
      fail($sformatf("%s: first RESULT packet began before the last window", where));
    expect_quiet(2.0, where);
    status_is(where, 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
    check_field(where, "errors", int'(word1[31:16]), 0);
  endtask

  task automatic test_abort_restart();
    int current;
    int points [3][2];

    load_case("restart", 1'b0);
    store_tables(1);
    load_case("workload", 1'b1);
    store_tables(0);
    start_up();
    send_config(1'b0);
    reg_write(DELAY, 32'd1);
    current = 0;

    points = '{'{0, 1}, '{1, 256}, '{2, 500}};
    for (int kind = 0; kind < 3; kind++)
      for (int stacked = 0; stacked < 2; stacked++)
        for (int point = 0; point < 3; point++)
          abort_schedule(kind, stacked[0], points[point][0], points[point][1], current);
  endtask

  // RESET RELEASE
  // Offers one word until the port takes it, through a fabric reset as well,
  // and gives the time at which it was taken.
  task automatic cmd_offer_through(input logic [31:0] word, output realtime taken_time);
    @(negedge fab_clk);
    cmd_data = word;
    cmd_valid = 1'b1;
    forever begin
      @(posedge fab_clk);
      if (cmd_ready === 1'b1 && fab_rst_n === 1'b1)
        break;
    end
    cmd_taken++;
    cmd_taken_time = $realtime;
    taken_time = $realtime;
    #1;
    cmd_valid = 1'b0;
  endtask

  // A REG_WRITE header is offered from the middle of each reset, so the port
  // takes it in the first cycle that it may. The reset ends at eight phases of
  // the core clock against the fabric clock.
  task automatic release_first_access();
    logic [31:0] word0;
    logic [31:0] word1;
    string       kinds [3];
    string       where;
    realtime     released;
    realtime     taken;
    bit          core;
    bit          fabric;
    int          mask;

    kinds = '{"core reset", "fabric reset", "both resets"};
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 8; step++) begin
        where = $sformatf("first word after the %s, release phase %0d", kinds[kind], step);
        core = (kind != 1);
        fabric = (kind != 0);
        mask = 1 + (8 * kind + step) % 15;
        clear_stream();
        align_fab();
        assert_resets(core, fabric);
        fork
          begin
            wait_ns(160.0 + step * core_period / 8.0);
            release_resets(core, fabric);
            released = $realtime;
          end
          begin
            wait_ns(80.0);
            cmd_offer_through(header(REG_WRITE, CONTROL, 16'd1), taken);
          end
        join
        cmd_abandon = 1'b0;
        if (taken - released > (READY_AFTER_RESET + 1) * fab_period)
          fail($sformatf("%s: taken %0.1f ns after the reset ended", where, taken - released));
        cmd_put(control_word(0, 0, mask, 0));
        get_status(word0, word1);
        check_status(where, word0, 0, mask, 0, 0, 0, 0, 0);
        check_field(where, "errors", int'(word1[31:16]), 0);
        expect_quiet(0.5, where);
      end
    end
  endtask

  // Clears both domains and waits until the command port is open again.
  task automatic fresh_start();
    reset_pulse(1'b1, 1'b1, 160.0);
    wait_ns(300.0);
    clear_stream();
    align_fab();
  endtask

  // Time from a STATUS word taken to the last word of its reply.
  task automatic reply_latency(output real latency_ns);
    int index;
    fresh_start();
    send_command(STATUS);
    next_packet(STATUS_PACKET, 5.0, index);
    if (index < 0)
      give_up("no STATUS reply to time");
    latency_ns = pkt_end[index] - cmd_taken_time;
    clear_stream();
  endtask

  // Minimum-length resets swept from the cycle that takes a STATUS word to
  // the last word of its reply. No fabric reset may leave a reply half sent
  // or padded.
  task automatic release_reply_sweep(input bit core, input bit fabric, input string name);
    logic [31:0] word0;
    logic [31:0] word1;
    int          outcomes [3];
    int          index;
    int          taken_before;
    real         latency;
    string       where;

    reply_latency(latency);
    note($sformatf("%s over a reply: the reply ends %0.1f ns after the STATUS word is taken", name, latency));
    for (int i = 0; i < 3; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 24; step++) begin
      where = $sformatf("%s over a reply, step %0d", name, step);
      fresh_start();
      taken_before = cmd_taken;
      fork
        send_command(STATUS);
        begin
          while (cmd_taken == taken_before)
            @(posedge fab_clk);
          wait_ns(1.0 + step * (latency + 10.0) / 24.0);
          assert_resets(core, fabric);
          wait_ns(160.0);
          release_resets(core, fabric);
        end
      join
      cmd_abandon = 1'b0;
      wait_ns(500.0);
      if (error_list.size() > 0)
        fail($sformatf("%s: ERROR packet %s", where, hex(pkt_header[error_list[0]])));
      if (status_list.size() == 0)
        outcomes[2]++;
      while (status_list.size() > 0) begin
        next_packet(STATUS_PACKET, 1.0, index);
        if (pkt_cut[index]) begin
          outcomes[1]++;
        end else begin
          outcomes[0]++;
          for (int i = 0; i < 2; i++)
            if (rx_payload[pkt_first[index] + i] !== 32'd0)
              fail($sformatf("%s: STATUS word %0d is %s", where, i, hex(rx_payload[pkt_first[index] + i])));
        end
      end
      clear_stream();
      get_status(word0, word1);
      check_status(where, word0, 0, 0, 0, 0, 0, 0, 0);
      check_field(where, "errors", int'(word1[31:16]), 0);
      expect_quiet(0.5, where);
    end
    note($sformatf("%s over a reply: %0d replies whole, %0d cut at the receiver, %0d lost", name, outcomes[0],
                   outcomes[1], outcomes[2]));
  endtask

  // Both resets together over a command's crossing: the core reset clears
  // every register, whenever the command was taken, and no error is
  // reported, because the framing goes with the fabric reset.
  task automatic release_command_sweep();
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] words [8];
    realtime     asserted;
    int          mask;
    int          outcomes [3];
    string       where;

    words[0] = header(REG_WRITE, CONTROL, 16'd1);
    words[1] = control_word(0, 0, 4'hF, 0);
    for (int i = 2; i < 8; i++)
      words[i] = 32'd0;
    for (int i = 0; i < 3; i++)
      outcomes[i] = 0;
    for (int step = 0; step < 32; step++) begin
      where = $sformatf("both resets over a command, step %0d", step);
      fresh_start();
      fork
        offer_words(words, 2);
        begin
          wait_ns(2.0 + step * core_period / 2.0);
          asserted = $realtime;
          assert_resets(1'b1, 1'b1);
          wait_ns(160.0);
          release_resets(1'b1, 1'b1);
        end
      join
      cmd_abandon = 1'b0;
      wait_ns(300.0);
      get_status(word0, word1);
      mask = int'(word0[7:4]);
      if (mask != 0)
        fail($sformatf("%s: mask %h kept through the core reset", where, mask));
      if (error_list.size() > 0)
        fail($sformatf("%s: ERROR packet %s", where, hex(pkt_header[error_list[0]])));
      outcomes[(word_time[1] < 0.0) ? 0 : ((word_time[1] < asserted) ? 1 : 2)]++;
      clear_stream();
      check_status(where, word0, 0, 0, 0, 0, 0, 0, 0);
      check_field(where, "errors", int'(word1[31:16]), 0);
      expect_quiet(0.5, where);
    end
    note($sformatf("both resets over a command: %0d dropped at the port, %0d taken before the resets, %0d taken after",
                   outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // Takes one word from a full result FIFO, so that one word crosses behind it.
  task automatic take_one_word(input string where, output realtime taken);
    align_fab();
    ready_credit = 1;
    ready_mode = 4;
    @(negedge fab_clk);
    @(posedge fab_clk);
    taken = $realtime;
    if (res_valid !== 1'b1 || res_ready !== 1'b1)
      fail($sformatf("%s: no word taken from the full result stream", where));
    #1;
  endtask

  // Fabric resets swept over the crossing of a result word in one measurement.
  // Each sends the packet in progress again in full.
  task automatic release_result_sweep_fabric();
    int      spacing;
    int      index;
    int      expected;
    int      cut;
    realtime taken;
    string   where;

    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    clear_stream();
    start_main(case_delay, case_interval, case_n);
    wait_words(0, 20, shots_time_us(case_shots, spacing) + 100.0, "fabric reset over a result word");
    ready_mode = 1;
    for (int step = 0; step < 20; step++) begin
      where = $sformatf("fabric reset over a result word, step %0d", step);
      wait_ns(1500.0);
      take_one_word(where, taken);
      ready_mode = 1;
      wait_ns(step * core_period / 2.0);
      assert_resets(1'b0, 1'b1);
      wait_ns(160.0);
      release_resets(1'b0, 1'b1);
      cmd_abandon = 1'b0;
    end
    ready_mode = 0;
    expected = 0;
    cut = 0;
    while (expected < case_packets) begin
      next_packet(RESULT_PACKET, 60.0, index);
      if (index < 0)
        give_up($sformatf("fabric reset over a result word: RESULT packet %0d did not arrive", expected));
      if (pkt_cut[index]) begin
        cut++;
        if (expected != 0)
          fail($sformatf("fabric reset over a result word: a packet cut after packet %0d was whole", expected - 1));
      end else begin
        compare_result(index, expected, "fabric reset over a result word");
        expected++;
      end
    end
    if (cut != 20)
      fail($sformatf("fabric reset over a result word: %0d packets cut at the receiver, 20 expected", cut));
    expect_quiet(2.0, "after the fabric resets over a result word");
  endtask

  // Core resets swept over the crossing of a result word: the word on offer
  // stays, and the packet is padded to its length.
  task automatic release_result_sweep_core();
    int      spacing;
    int      index;
    realtime taken;
    string   where;

    for (int step = 0; step < 10; step++) begin
      where = $sformatf("core reset over a result word, step %0d", step);
      send_config(1'b0);
      reg_write(CONTROL, control_word(case_pair, 0, 1, case_n));
      spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
      clear_stream();
      start_main(case_delay, case_interval, case_n);
      wait_words(0, 20 + 40 * step, shots_time_us(case_shots, spacing) + 100.0, where);
      ready_mode = 1;
      wait_ns(1500.0);
      take_one_word(where, taken);
      ready_mode = 1;
      wait_ns(step * 6.0);
      assert_resets(1'b1, 1'b0);
      wait_ns(160.0);
      release_resets(1'b1, 1'b0);
      wait_ns(500.0);
      ready_mode = 0;
      next_packet(RESULT_PACKET, 20.0, index);
      if (index < 0)
        give_up($sformatf("%s: the packet cut by the core reset was not completed", where));
      check_padded(index, 0, where);
      expect_quiet(2.0, where);
    end
  endtask

  // ABORT over the last cycles of the last window, where the averaging writes
  // are still on their way to the banks, then a core reset in every other
  // step. The measurement after it must be whole.
  task automatic release_abort_window_end();
    logic [31:0] word0;
    logic [31:0] word1;
    int          spacing;
    string       where;

    send_config(1'b0);
    spacing = max_int(case_interval, case_delay + WINDOW_GUARD);
    for (int step = 0; step < 16; step++) begin
      where = $sformatf("ABORT %0d cycles from the last window word", step - 12);
      clear_stream();
      start_main(case_delay, case_interval, case_n);
      wait_window(case_shots - 1, LAST_LINE - 12, shots_time_us(case_shots, spacing), where);
      repeat (step) @(posedge core_clk);
      send_command(ABORT);
      wait_ns(300.0);
      if (step % 2 == 1) begin
        reset_pulse(1'b1, 1'b0, 160.0);
        wait_ns(200.0);
        send_config(1'b0);
      end
      expect_quiet(1.0, where);
      start_main(case_delay, case_interval, case_n);
      collect_results(0, case_packets, shots_time_us(case_shots, spacing) + 100.0,
                      {"measurement after ", where});
      status_is(where, 0, case_mask, 0, 1, 1, 0, 0, word0, word1);
      expect_quiet(1.0, where);
    end
  endtask

  task automatic test_reset_release();
    load_case("distinct", 1'b1);
    start_up();
    release_first_access();
    release_reply_sweep(1'b0, 1'b1, "fabric reset");
    release_reply_sweep(1'b1, 1'b1, "both resets");
    release_command_sweep();
    release_result_sweep_fabric();
    release_result_sweep_core();
    release_abort_window_end();
  endtask

  // MAIN
  // The design's assertions wait until the first reset has acted, since from a random start a
  // register and the reset that clears it may both start wrong without an edge between them.
  initial begin
    $assertoff;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    res_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    {adc_pair3, adc_pair2, adc_pair1, adc_pair0} = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    note({"test ", test_name});
    case (test_name)
      "workload":     test_workload();
      "remote":       test_remote();
      "backpressure": test_backpressure();
      "commands":     test_commands();
      "limits":       test_limits();
      "fullscale":    test_fullscale();
      "reset_core":   test_reset_core();
      "reset_fab":    test_reset_fab();
      "reset_both":   test_reset_both();
      "reset_sweep":  test_reset_sweep();
      "abort_restart": test_abort_restart();
      "reset_release": test_reset_release();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = ($test$plusargs("test=abort_restart") || $test$plusargs("test=reset_release")) ? 6000.0 : 3000.0;
    #(limit_us * 1000.0);
    give_up($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
  end

endmodule
