diff --git a/model/generate_cases.py b/model/generate_cases.py
index 1a822c8..e476250 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -260,6 +260,9 @@ def check_program(case, ibfb):
         if address == model.CONTROL_ADDRESS and data & model.ARM_CAPTURE:
             if inside(ibfb.capture_lines, line - WINDOW_BEFORE, last):
                 raise ValueError(f"{where}: ARM_CAPTURE too close to slot 0 at the kick pins")
+        if address == model.KICK_ENABLE_ADDRESS and kind != READ:
+            if inside(ibfb.capture_lines, line - WINDOW_BEFORE, last):
+                raise ValueError(f"{where}: KICK_ENABLE write too close to slot 0 at the kick pins")
         if address == model.STATUS_ADDRESS and kind != READ:
             if inside(ibfb.fault_lines, first, last):
                 raise ValueError(f"{where}: MARKER_FAULT clear meets a marker fault")
diff --git a/model/ibfb_model.py b/model/ibfb_model.py
index 3422436..d937bc8 100644
--- a/model/ibfb_model.py
+++ b/model/ibfb_model.py
@@ -39,12 +39,14 @@ LINK_ADDRESS = 0x0008
 CONTROL_ADDRESS = 0x0010
 STATUS_ADDRESS = 0x0014
 ALIGN_ADDRESS = 0x0018
+KICK_ENABLE_ADDRESS = 0x001C
 PAGE_BASE = 0x0400
 PAGE_SIZE = 0x0400
 OBSERVE_BASE = 0x2000
 OBSERVE_WORDS = 512
 
 ID_VALUE = 0x1BFB0100
+ALL_CHANNELS = (1 << CHANNELS) - 1
 
 ARM_SWAP = 1 << 0
 ARM_CAPTURE = 1 << 1
@@ -409,6 +411,8 @@ class IbfbModel:
     def __init__(self, taps=TAPS):
         self.tap_count = taps
         self.align = [0] * PICKUPS
+        self.kick_enable = ALL_CHANNELS
+        self.enable_in_force = ALL_CHANNELS
         self.shadow = [ChannelCoefficients(taps) for _ in range(CHANNELS)]
         self.channels = [Channel(taps) for _ in range(CHANNELS)]
 
@@ -482,6 +486,8 @@ class IbfbModel:
             return True, self.status()
         if address == ALIGN_ADDRESS:
             return True, sum(a << (2 * p) for p, a in enumerate(self.align))
+        if address == KICK_ENABLE_ADDRESS:
+            return True, self.kick_enable
         channel, offset = self._page(address)
         if channel is not None:
             data = self.shadow[channel].read(offset)
@@ -493,12 +499,13 @@ class IbfbModel:
 
     # An OKAY write leaves on ahb_hrdata the word that the register side
     # returned. That is zero for CONTROL, the value before the write for
-    # STATUS and ALIGN, and the channel's last page read for a page word.
+    # STATUS, ALIGN and KICK_ENABLE, and the channel's last page read for a
+    # page word.
     def write(self, address, data):
         channel, _ = self._page(address)
         if channel is not None:
             bus = self.channel_read_data[channel]
-        elif address in (STATUS_ADDRESS, ALIGN_ADDRESS):
+        elif address in (STATUS_ADDRESS, ALIGN_ADDRESS, KICK_ENABLE_ADDRESS):
             bus = self._read(address)[1]
         else:
             bus = 0
@@ -526,6 +533,9 @@ class IbfbModel:
         if address == ALIGN_ADDRESS:
             self.align = [(data >> (2 * p)) & 3 for p in range(PICKUPS)]
             return True
+        if address == KICK_ENABLE_ADDRESS:
+            self.kick_enable = data & ALL_CHANNELS
+            return True
         channel, offset = self._page(address)
         if channel is not None:
             if self.swap_armed:
@@ -549,6 +559,11 @@ class IbfbModel:
     # Clock
     # -----------------------------------------------------------
 
+    # A write between the calls for edges k - 1 and k is taken by the register
+    # side on edge k - 1. A KICK_ENABLE write just before the call whose kick
+    # is that of slot 0 (edge B) is therefore taken on B - 1 and governs the
+    # turn that starts at B. A write just after that call is taken on B and
+    # governs the next turn.
     def clock(self, marker, valid, data):
         self.edge += 1
         k = self.edge
@@ -561,7 +576,7 @@ class IbfbModel:
             self.swap_armed = False
             self.swap_sent = False
         self.status_trace.append(self.status())
-        return kick_valid, kick_data
+        return self._pins(k, kick_valid, kick_data)
 
     def _sequence(self, k):
         # edge k launches the slot of pair k + 3 from the marker on line k - 1
@@ -616,6 +631,15 @@ class IbfbModel:
             kick_data |= unsigned(kick, 16) << (16 * c)
         return kick_valid, kick_data
 
+    def _pins(self, k, kick_valid, kick_data):
+        if self.slots.get(k - KICK_DELAY) == 0:
+            self.enable_in_force = self.kick_enable
+        data_mask = 0
+        for c in range(CHANNELS):
+            if self.enable_in_force >> c & 1:
+                data_mask |= 0xFFFF << (16 * c)
+        return kick_valid & self.enable_in_force, kick_data & data_mask
+
     def _capture(self, k, kick_valid, kick_data):
         slot = self.slots.get(k - KICK_DELAY)
         if slot == 0:
diff --git a/model/test_model.py b/model/test_model.py
index 58fce6c..23d2e2f 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -4,6 +4,7 @@
 # ---------------------------------------------------------------
 
 import os
+import random
 import sys
 import traceback
 
@@ -56,6 +57,27 @@ def channel_kick(kicks, line, channel):
     return (valid >> channel) & 1, model.signed(data >> (16 * channel), 16)
 
 
+def run_noise(ibfb, count, enables=None, markers=(), capture_line=None):
+    rng = random.Random(5)
+    enables = enables or {}
+    kicks = []
+    for line in range(count):
+        if line in enables:
+            assert ibfb.write(model.KICK_ENABLE_ADDRESS, enables[line])
+        if line == capture_line:
+            assert ibfb.write(model.CONTROL_ADDRESS, model.ARM_CAPTURE)
+        data = 0
+        for p in range(model.PICKUPS):
+            data |= model.unsigned(rng.randint(-4000, 4000), 14) << (14 * p)
+        marker = 1 if line == 0 or line in markers else 0
+        kicks.append(ibfb.clock(marker, 1, data))
+    return kicks
+
+
+def enabled_kicks(count, **options):
+    return run_noise(loaded_model([3] * 8), count, **options)
+
+
 # ---------------------------------------------------------------
 # Arithmetic
 # ---------------------------------------------------------------
@@ -248,6 +270,93 @@ def test_read_data_after_writes():
     assert ibfb.read_data == model.SWAP_ARMED
 
 
+# ---------------------------------------------------------------
+# Kick enable
+# ---------------------------------------------------------------
+
+# With the marker on line 0 only, slot 0 reaches the kick pins on edges 17,
+# 529, 1041 and 1553, and the first turn of valid kicks starts on 529.
+TURN_START = 1041
+NEXT_TURN_START = TURN_START + model.TURN
+
+
+def test_kick_enable_reset_and_readback():
+    ibfb = model.IbfbModel()
+    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0xF)
+    assert ibfb.write(model.KICK_ENABLE_ADDRESS, 0x5)
+    assert ibfb.read_data == 0xF
+    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x5)
+    assert ibfb.write(model.KICK_ENABLE_ADDRESS, 0xFFFFFFF2)
+    assert ibfb.read_data == 0x5
+    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x2)
+    assert ibfb.read(model.ID_ADDRESS) == (True, 0x1BFB0100)
+
+
+def test_kick_enable_read_is_not_the_enable_in_force():
+    ibfb = loaded_model([3] * 8)
+    run_noise(ibfb, TURN_START - 100, enables={700: 0x3})
+    assert ibfb.read(model.KICK_ENABLE_ADDRESS) == (True, 0x3)
+    assert ibfb.enable_in_force == 0xF
+
+
+def test_kick_enable_write_before_boundary():
+    # written just before the call for edge B, so taken on B - 1
+    reference = enabled_kicks(NEXT_TURN_START + 20)
+    ibfb = loaded_model([3] * 8)
+    kicks = run_noise(ibfb, NEXT_TURN_START + 20, enables={TURN_START: 0xE})
+    assert TURN_START in ibfb.capture_lines
+    assert kicks[TURN_START - 1] == reference[TURN_START - 1]
+    assert channel_kick(kicks, TURN_START - 1, 0)[0] == 1
+    for line in range(TURN_START, len(kicks)):
+        assert channel_kick(kicks, line, 0) == (0, 0), line
+        for c in range(1, model.CHANNELS):
+            assert channel_kick(kicks, line, c) == channel_kick(reference, line, c), line
+
+
+def test_kick_enable_write_on_boundary():
+    # written just after the call for edge B, so taken on B itself
+    reference = enabled_kicks(NEXT_TURN_START + 20)
+    ibfb = loaded_model([3] * 8)
+    kicks = run_noise(ibfb, NEXT_TURN_START + 20, enables={TURN_START + 1: 0xE})
+    assert NEXT_TURN_START in ibfb.capture_lines
+    assert kicks[:NEXT_TURN_START] == reference[:NEXT_TURN_START]
+    for line in range(NEXT_TURN_START, len(kicks)):
+        assert channel_kick(kicks, line, 0) == (0, 0), line
+
+
+def test_kick_enable_disabled_turn():
+    # On-time markers make these boundaries marker restarts. Channel 2 is
+    # off for one whole turn although both writes fall inside turns.
+    markers = range(512, 2560, 512)
+    reference = enabled_kicks(2100, markers=markers)
+    ibfb = loaded_model([3] * 8)
+    kicks = run_noise(ibfb, 2100, markers=markers, enables={900: 0xB, 1300: 0xF})
+    assert ibfb.fault_lines == [0]
+    for line in range(len(kicks)):
+        for c in range(model.CHANNELS):
+            if c == 2 and TURN_START <= line < NEXT_TURN_START:
+                assert channel_kick(kicks, line, c) == (0, 0), line
+            else:
+                assert channel_kick(kicks, line, c) == channel_kick(reference, line, c), (line, c)
+    assert any(channel_kick(reference, line, 2)[1] for line in range(TURN_START, NEXT_TURN_START))
+    assert any(channel_kick(kicks, line, 2)[1] for line in range(NEXT_TURN_START, 2100))
+
+
+def test_capture_records_computed_kicks():
+    # every channel off from the first boundary on, capture armed mid-turn
+    reference = enabled_kicks(NEXT_TURN_START + model.TURN + 10)
+    ibfb = loaded_model([3] * 8)
+    kicks = run_noise(ibfb, NEXT_TURN_START + model.TURN + 10, enables={0: 0x0}, capture_line=1200)
+    assert all(kick == (0, 0) for kick in kicks[17:])
+    assert ibfb.capture_done
+    for s in range(model.TURN):
+        valid, data = reference[NEXT_TURN_START + s]
+        assert valid == 0xF
+        assert ibfb.read(model.OBSERVE_BASE + 4 * s) == (True, data & 0xFFFFFFFF)
+        assert ibfb.read(model.OBSERVE_BASE + 4 * (model.TURN + s)) == (True, data >> 32)
+    assert any(ibfb.observe[0]) and any(ibfb.observe[1])
+
+
 # ---------------------------------------------------------------
 # Channel partition at its ports
 # ---------------------------------------------------------------
