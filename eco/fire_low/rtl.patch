--- a/rtl/xta_cmd_decode.sv
+++ b/rtl/xta_cmd_decode.sv
@@ -14,6 +14,7 @@
   // Registers
   output logic [1:0]  reg_pair,
   output logic        reg_role,
+  output logic        reg_fire_low,
   output logic [3:0]  reg_mask,
   output logic [3:0]  reg_shots,
   output logic [15:0] reg_delay,
@@ -308,6 +309,7 @@
     if (!rst_n) begin
       reg_pair       <= '0;
       reg_role       <= 1'b0;
+      reg_fire_low   <= 1'b0;
       reg_mask       <= '0;
       reg_shots      <= '0;
       reg_delay      <= '0;
@@ -319,6 +321,7 @@
         8'h00: begin
           reg_pair  <= word[1:0];
           reg_role  <= word[2];
+          reg_fire_low <= word[3];
           reg_mask  <= word[7:4];
           reg_shots <= (word[11:8] > 4'd8) ? 4'd8 : word[11:8];
         end
@@ -458,7 +461,7 @@
 
   // STATUS WORDS
   assign status_word0 = {seq_trig_count, 3'b000, seq_last_abort, seq_last_incomplete,
-                         reference_valid, twiddle_valid, reg_role, reg_mask, 1'b0, seq_state};
+                         reference_valid, twiddle_valid, reg_role, reg_mask, reg_fire_low, seq_state};
   assign status_word1 = {error_total, seq_xform_cycles};
 
 endmodule
--- a/rtl/xta_top.sv
+++ b/rtl/xta_top.sv
@@ -137,6 +137,7 @@
   // COMMAND DECODE
   logic [1:0]  reg_pair;
   logic        reg_role;
+  logic        reg_fire_low;
   logic [3:0]  reg_mask;
   logic [3:0]  reg_shots;
   logic [15:0] reg_delay;
@@ -180,6 +181,7 @@
     .fab_in_reset_core   (fab_in_reset_core),
     .reg_pair            (reg_pair),
     .reg_role            (reg_role),
+    .reg_fire_low        (reg_fire_low),
     .reg_mask            (reg_mask),
     .reg_shots           (reg_shots),
     .reg_delay           (reg_delay),
@@ -306,6 +308,7 @@
   logic        fill_done;
   logic        fill_buf;
   logic [1:0]  fill_channel;
+  logic [3:0]  fire_strobe;
 
   xta_clock_gate u_sequencer_gate (
     .clk     (core_clk),
@@ -334,7 +337,7 @@
     .trig_cross          (trig_cross),
     .trig_half           (trig_half),
     .pair_enable         (pair_enable),
-    .pulse_fire          (pulse_fire),
+    .pulse_fire          (fire_strobe),
     .pulse_phase         (pulse_phase),
     .win_valid           (win_valid),
     .win_lane            (win_lane),
@@ -362,6 +365,11 @@
     .busy                (sequencer_busy)
   );
 
+  // FIRE STROBE LEVEL
+  // FIRE_LOW inverts the strobe after the sequencer's fire register, so the
+  // sequencer and its busy flag keep the active-high value.
+  assign pulse_fire = fire_strobe ^ {4{reg_fire_low}};
+
   // CHANNEL PARTITIONS
   // Every partition port has a register here, so the long routes to the
   // outer partitions start and end at a flop.
