--- a/model/resolver_model.py
+++ b/model/resolver_model.py
@@ -23,6 +23,7 @@
 OP_CMD = 0x0024
 OP_DATA = 0x0040
 FORCED = 0x0060
+HYSTERESIS = 0x0084
 SRGB_BASE = 0x1000
 SRGB_SIZE = 0x1004
 
@@ -204,6 +205,8 @@
     def reset_register_domain(self):
         self.control = 0
         self.threshold = 0x3FF
+        self.hysteresis = 0
+        self.overtemp = 0
         self.temperature = None
         self.voltage = None
         self.next_select = SELECT_TEMPERATURE
@@ -247,12 +250,26 @@
 
     def capture_temperature(self, code):
         self.temperature = code & 0x3FF
+        self.update_alarm()
 
     def capture_voltage(self, code):
         self.voltage = code & 0x3FF
 
+    def clear_level(self):
+        return max(self.threshold - self.hysteresis, 0)
+
+    # The alarm is evaluated after each change of the code or of a register, and a second
+    # evaluation with the same inputs gives the same result.
+    def update_alarm(self):
+        if self.temperature is None:
+            self.overtemp = 0
+        elif self.overtemp:
+            self.overtemp = int(self.temperature > self.clear_level())
+        else:
+            self.overtemp = int(self.temperature > self.threshold)
+
     def alarm(self):
-        return int(self.temperature is not None and self.temperature > self.threshold)
+        return self.overtemp
 
     # register port
     @staticmethod
@@ -264,6 +281,7 @@
     def is_mapped(self, address):
         return (address <= OP_CMD
                 or OP_DATA <= address < FORCED + 0x20
+                or address == HYSTERESIS
                 or SRGB_BASE <= address < SRGB_BASE + 8 * SRGB_ENTRIES)
 
     def reg_read(self, address):
@@ -285,6 +303,8 @@
             return self.window, OKAY
         if address == THRESHOLD:
             return self.threshold, OKAY
+        if address == HYSTERESIS:
+            return self.hysteresis, OKAY
         if address == TEMP:
             if self.temperature is None:
                 return 0, OKAY
@@ -328,6 +348,10 @@
             self.window = data & 0xFF
         elif address == THRESHOLD:
             self.threshold = data & 0x3FF
+            self.update_alarm()
+        elif address == HYSTERESIS:
+            self.hysteresis = data & 0x3FF
+            self.update_alarm()
         elif address == OP_ADDR:
             self.op_addr = data & 0x0007_00FF
         elif OP_DATA <= address < OP_DATA + 0x20:
--- a/model/test_resolver_model.py
+++ b/model/test_resolver_model.py
@@ -1,12 +1,13 @@
 #!/usr/bin/env python3
 """Reference model unit tests"""
 
+import random
 import sys
 
 from resolver_model import (
     ResolverModel, Result, header_word, member_word, OKAY, SLVERR, ID, CONFIG, STATUS,
-    CONTROL, WINDOW, THRESHOLD, TEMP, VOLTAGE, OP_ADDR, OP_CMD, OP_DATA, FORCED, SRGB_BASE, SRGB_SIZE,
-    ID_VALUE, HEADER_READ, MEMBER_READ, RANGE_READ, LOCAL_SRGB_READ, SELECT_TEMPERATURE,
+    CONTROL, WINDOW, THRESHOLD, HYSTERESIS, TEMP, VOLTAGE, OP_ADDR, OP_CMD, OP_DATA, FORCED, SRGB_BASE,
+    SRGB_SIZE, ID_VALUE, HEADER_READ, MEMBER_READ, RANGE_READ, LOCAL_SRGB_READ, SELECT_TEMPERATURE,
     SELECT_VOLTAGE,
 )
 
@@ -226,6 +227,158 @@
     expect(model.op_data[1], member_word(0x2222, 3, 9, True), "member read")
 
 
+# alarm hysteresis
+def alarm_model(threshold, hysteresis):
+    model = ResolverModel()
+    model.program([(CONTROL, 1), (THRESHOLD, threshold), (HYSTERESIS, hysteresis)])
+    return model
+
+
+def expect_alarm(model, level, what):
+    expect(model.alarm(), level, what)
+    expect(model.reg_read(STATUS), (level << 2, OKAY), f"{what}, STATUS[2]")
+
+
+def follow_codes(model, steps, what):
+    for code, level in steps:
+        model.capture_temperature(code)
+        expect_alarm(model, level, f"{what}, code {code}")
+
+
+def test_hysteresis_register():
+    model = ResolverModel()
+    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis reset")
+    expect(model.reg_write(HYSTERESIS, 0xFFFF_FFFF), OKAY, "hysteresis write")
+    expect(model.reg_read(HYSTERESIS), (0x3FF, OKAY), "hysteresis bits")
+    expect(model.reg_write(HYSTERESIS, 0xFFFF_FC05), OKAY, "hysteresis write, upper bits set")
+    expect(model.reg_read(HYSTERESIS), (5, OKAY), "hysteresis upper bits ignored")
+    expect(model.reg_read(HYSTERESIS + 3), (5, OKAY), "hysteresis low address bits ignored")
+    expect(model.reg_read(THRESHOLD), (0x3FF, OKAY), "threshold apart from hysteresis")
+    for strobe in range(15):
+        expect(model.reg_write(HYSTERESIS, 0x2AA, strobe=strobe), SLVERR, f"partial strobe {strobe:04b}")
+    expect(model.reg_read(HYSTERESIS), (5, OKAY), "partial strobes have no effect")
+    for address in (0x0080, 0x0088):
+        expect(model.reg_read(address), (0, SLVERR), f"0x{address:04x} unmapped")
+        expect(model.reg_write(address, 0xFFFF_FFFF), SLVERR, f"write of 0x{address:04x}")
+
+    # register domain only
+    model.core_in_reset = True
+    expect(model.reg_read(HYSTERESIS), (5, OKAY), "hysteresis during core reset")
+    expect(model.reg_write(HYSTERESIS, 6), OKAY, "hysteresis write during core reset")
+    model.reset_core_domain()
+    model.core_in_reset = False
+    expect(model.reg_read(HYSTERESIS), (6, OKAY), "hysteresis kept over core reset")
+    model.reset_register_domain()
+    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis cleared by register reset")
+
+
+def test_clear_level():
+    for threshold, hysteresis, level in ((400, 5, 395), (400, 0, 400), (20, 19, 1), (20, 20, 0), (20, 21, 0),
+                                         (0, 0, 0), (0, 1, 0), (0, 0x3FF, 0), (0x3FF, 0, 0x3FF),
+                                         (0x3FF, 1, 0x3FE), (0x3FF, 0x3FF, 0)):
+        model = alarm_model(threshold, hysteresis)
+        expect(model.clear_level(), level, f"clear level, threshold {threshold} hysteresis {hysteresis}")
+
+
+def test_alarm_boundaries():
+    model = alarm_model(400, 5)
+    follow_codes(model, [(390, 0), (400, 0), (401, 1), (405, 1), (400, 1), (399, 1), (398, 1), (397, 1),
+                         (396, 1), (395, 0)], "threshold 400 hysteresis 5")
+    follow_codes(model, [(398, 0), (400, 0), (401, 1), (394, 0), (405, 1), (396, 1)], "from below")
+
+
+def test_alarm_floor():
+    model = alarm_model(20, 19)
+    follow_codes(model, [(21, 1), (2, 1), (1, 0)], "threshold 20 hysteresis 19")
+    for hysteresis in (20, 21, 0x3FF):
+        model = alarm_model(20, hysteresis)
+        follow_codes(model, [(21, 1), (1, 1), (0, 0)], f"threshold 20 hysteresis {hysteresis}")
+    for hysteresis in (0, 1, 0x3FF):
+        model = alarm_model(0, hysteresis)
+        follow_codes(model, [(0, 0), (1, 1), (0x3FF, 1), (0, 0)], f"threshold 0 hysteresis {hysteresis}")
+
+
+def test_alarm_top_threshold():
+    model = alarm_model(0x3FE, 0)
+    follow_codes(model, [(0x3FE, 0), (0x3FF, 1)], "threshold 0x3FE")
+    model.program([(HYSTERESIS, 1), (THRESHOLD, 0x3FF)])
+    expect_alarm(model, 1, "threshold 0x3FF, clear level 0x3FE")
+    model.program([(HYSTERESIS, 0)])
+    expect_alarm(model, 0, "threshold 0x3FF, clear level 0x3FF")
+    model.program([(HYSTERESIS, 0x3FF)])
+    follow_codes(model, [(0x3FE, 0), (0x3FF, 0)], "threshold 0x3FF never sets")
+
+
+def test_alarm_register_writes():
+    model = alarm_model(400, 5)
+    follow_codes(model, [(405, 1), (398, 1)], "set")
+    for register, value, level in ((HYSTERESIS, 10, 1), (HYSTERESIS, 3, 1), (HYSTERESIS, 2, 0),
+                                   (HYSTERESIS, 5, 0)):
+        expect(model.reg_write(register, value), OKAY, "write")
+        expect_alarm(model, level, f"hysteresis {value} at code 398")
+    follow_codes(model, [(405, 1), (398, 1)], "set again")
+    for register, value, level in ((THRESHOLD, 402, 1), (THRESHOLD, 403, 0), (THRESHOLD, 398, 0),
+                                   (THRESHOLD, 397, 1), (THRESHOLD, 400, 1)):
+        expect(model.reg_write(register, value), OKAY, "write")
+        expect_alarm(model, level, f"threshold {value} at code 398")
+
+    # a refused write that would clear the alarm
+    for strobe in range(15):
+        expect(model.reg_write(HYSTERESIS, 0, strobe=strobe), SLVERR, f"partial strobe {strobe:04b}")
+    expect_alarm(model, 1, "after partial strobes")
+
+
+def test_alarm_resets():
+    model = alarm_model(400, 5)
+    follow_codes(model, [(405, 1), (398, 1)], "set")
+    model.core_in_reset = True
+    expect(model.reg_read(STATUS), (5, OKAY), "alarm kept during core reset")
+    model.reset_core_domain()
+    model.core_in_reset = False
+    expect_alarm(model, 1, "alarm kept over core reset")
+    model.reset_register_domain()
+    expect_alarm(model, 0, "alarm cleared by register reset")
+    expect(model.reg_read(HYSTERESIS), (0, OKAY), "hysteresis after register reset")
+    expect(model.reg_read(THRESHOLD), (0x3FF, OKAY), "threshold after register reset")
+    model.program([(HYSTERESIS, 7), (THRESHOLD, 400)])
+    expect_alarm(model, 0, "no code since register reset")
+    model.program([(CONTROL, 1)])
+    follow_codes(model, [(398, 0), (401, 1), (394, 1), (393, 0)], "hysteresis 7 after register reset")
+
+
+def test_alarm_random_walk():
+    generator = random.Random(11)
+    for hysteresis_limit in (0, 12, 0x3FF):
+        model = alarm_model(400, 0)
+        threshold = 400
+        hysteresis = 0
+        alarm = 0
+        for step in range(2000):
+            choice = generator.randrange(6)
+            if choice == 0:
+                threshold = generator.randrange(390, 411)
+                model.program([(THRESHOLD, threshold)])
+            elif choice == 1:
+                hysteresis = generator.randint(0, hysteresis_limit)
+                model.program([(HYSTERESIS, hysteresis)])
+            else:
+                model.capture_temperature(generator.randrange(380, 416))
+            code = model.temperature
+            if code is not None:
+                clear_level = threshold - hysteresis if hysteresis <= threshold else 0
+                alarm = int(code > clear_level) if alarm else int(code > threshold)
+            what = f"step {step}, limit {hysteresis_limit}"
+            expect(model.alarm(), alarm, what)
+
+            # with no hysteresis the alarm is that of release 1.0
+            if hysteresis == 0:
+                expect(model.alarm(), int(code is not None and code > threshold), f"{what}, hysteresis 0")
+
+            # evaluating again without a change keeps the alarm
+            model.update_alarm()
+            expect(model.alarm(), alarm, f"{what}, evaluated again")
+
+
 def test_forced_counter():
     model = ResolverModel()
     for _ in range(0x10005):
