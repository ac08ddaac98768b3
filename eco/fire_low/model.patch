--- a/model/xta_model.py
+++ b/model/xta_model.py
@@ -345,6 +345,7 @@
     settings.update(
         pair=control & 3,
         role=(control >> 2) & 1,
+        fire_low=(control >> 3) & 1,
         mask=(control >> 4) & 0xF,
         shots_code=min((control >> 8) & 0xF, 8),
         delay=registers.get(DELAY, 0) & 0xFFFF,
@@ -355,6 +356,19 @@
     return settings
 
 
+# FIRE STROBE
+
+def pulse_fire(strobe, fire_low):
+    """Port value of pulse_fire for the sequencer's one-hot, active-high strobe."""
+    return strobe ^ (0xF if fire_low else 0)
+
+
+def status_word0(state, mask, role, twiddle_valid, reference_valid, last_incomplete, last_abort,
+                 triggers, fire_low):
+    return (state | fire_low << 3 | mask << 4 | role << 8 | twiddle_valid << 9
+            | reference_valid << 10 | last_incomplete << 11 | last_abort << 12 | triggers << 16)
+
+
 # MAIN ROLE
 
 def main_windows(shot_count, shots_per_phase):
--- a/model/test_xta_model.py
+++ b/model/test_xta_model.py
@@ -326,6 +326,20 @@
 
 # PACKETS
 
+def test_fire_low_decode_and_levels():
+    words = model.register_write(model.CONTROL, 0x1F8) + [model.header(model.START, 0, 0, 0)]
+    settings = model.decode_commands(words)
+    assert (settings["fire_low"], settings["pair"], settings["role"], settings["mask"]) == (1, 0, 0, 0xF)
+    assert model.decode_commands(model.register_write(model.CONTROL, 0xF7))["fire_low"] == 0
+    assert [model.pulse_fire(strobe, 0) for strobe in (0, 1, 8)] == [0, 1, 8]
+    assert [model.pulse_fire(strobe, 1) for strobe in (0, 1, 8)] == [0xF, 0xE, 0x7]
+
+
+def test_status_word0_fire_low_bit():
+    assert model.status_word0(0, 0, 0, 0, 0, 0, 0, 0, 1) == 0x8
+    assert model.status_word0(1, 0xA, 1, 1, 1, 0, 1, 0x1234, 0) == 0x123417A1
+
+
 def test_result_packet_layout():
     codes = list(range(-500, 525))
     packet = model.result_packet(2, 1, codes)
