--- a/tb/anycast_resolver_tb.sv
+++ b/tb/anycast_resolver_tb.sv
@@ -31,6 +31,7 @@
   localparam bit [15:0] ADDRESS_OP_CMD = 16'h0024;
   localparam bit [15:0] ADDRESS_OP_DATA = 16'h0040;
   localparam bit [15:0] ADDRESS_FORCED = 16'h0060;
+  localparam bit [15:0] ADDRESS_HYSTERESIS = 16'h0084;
   localparam bit [15:0] ADDRESS_SRGB = 16'h1000;
 
   // operation codes
@@ -191,6 +192,7 @@
   bit control_register;
   bit [7:0] window_register;
   bit [9:0] threshold_register;
+  bit [9:0] hysteresis_register;
   bit [31:0] op_addr_register;
   bit [2:0] op_cmd_register;
   bit op_error_register;
@@ -868,6 +870,7 @@
     read_response_seen = 1'b0;
     control_register = 1'b0;
     threshold_register = 10'h3FF;
+    hysteresis_register = '0;
     op_addr_register = '0;
     op_cmd_register = '0;
     op_error_register = 1'b0;
@@ -877,6 +880,13 @@
     end
   endfunction
 
+  // alarm rule, the clear level floored at 0
+  function automatic bit alarm_after(bit alarm, bit [9:0] code, bit [9:0] threshold, bit [9:0] hysteresis);
+    bit [9:0] clear_level;
+    clear_level = (hysteresis > threshold) ? 10'd0 : threshold - hysteresis;
+    return alarm ? code > clear_level : code > threshold;
+  endfunction
+
   function automatic bit op_lane_concerned(int lane);
     return op_code < RANGE_READ || lane == op_lane;
   endfunction
@@ -926,6 +936,8 @@
       read_expected_data = 32'(window_register);
     end else if (word_address == ADDRESS_THRESHOLD) begin
       read_expected_data = 32'(threshold_register);
+    end else if (word_address == ADDRESS_HYSTERESIS) begin
+      read_expected_data = 32'(hysteresis_register);
     end else if (word_address == ADDRESS_TEMP || word_address == ADDRESS_VOLTAGE) begin
       read_check_mask = 32'hFFFE_FC00;
     end else if (word_address == ADDRESS_OP_ADDR) begin
@@ -964,6 +976,7 @@
 
   function automatic bit is_mapped(bit [15:0] address);
     return address <= ADDRESS_OP_CMD || (address >= ADDRESS_OP_DATA && address < ADDRESS_FORCED + 16'h20)
+           || address == ADDRESS_HYSTERESIS
            || (address >= ADDRESS_SRGB && address < ADDRESS_SRGB + 16'(8 * SRGB_ENTRIES));
   endfunction
 
@@ -1051,6 +1064,8 @@
       window_register = write_data[7:0];
     end else if (word_address == ADDRESS_THRESHOLD) begin
       threshold_register = write_data[9:0];
+    end else if (word_address == ADDRESS_HYSTERESIS) begin
+      hysteresis_register = write_data[9:0];
     end else if (word_address == ADDRESS_OP_ADDR) begin
       op_addr_register = write_data & 32'h0007_00FF;
     end else if (word_address >= ADDRESS_OP_DATA && word_address < ADDRESS_OP_DATA + 16'h20) begin
@@ -3176,6 +3191,238 @@
     write_register(ADDRESS_WINDOW, 64);
   endtask
 
+  // run 12: alarm hysteresis
+  bit alarm_level;
+
+  // The alarm may take two reg_clk cycles to follow, and must then hold.
+  task automatic expect_alarm_steady(bit level, string what);
+    wait_core_cycles(4);
+    for (int tick = 0; tick < 8; tick++) begin
+      if (overtemp_alarm !== level) begin
+        fail($sformatf("%s: alarm %b at tick %0d, expected %b", what, overtemp_alarm, tick, level));
+        return;
+      end
+      @(reg_tick);
+    end
+    expect_read(ADDRESS_STATUS, 32'(level) << 2, 32'h4, $sformatf("%s: STATUS[2]", what));
+  endtask
+
+  task automatic step_temperature(bit [9:0] code, bit level, string what);
+    int seen_edge;
+    temperature_code = code;
+    poll_temperature(code, ADDRESS_TEMP, seen_edge);
+    alarm_level = level;
+    expect_alarm_steady(level, $sformatf("%s, code %0d threshold %0d hysteresis %0d", what, code, threshold_register,
+                                         hysteresis_register));
+  endtask
+
+  // write THRESHOLD or HYSTERESIS and time the alarm from the write response
+  task automatic write_alarm_register(bit [15:0] address, bit [9:0] value, bit level, string what);
+    bit writing;
+    int level_edge;
+    writing = 1'b1;
+    level_edge = (overtemp_alarm === level) ? cycle : -1;
+    fork
+      begin
+        write_register(address, 32'(value));
+        wait_core_cycles(8);
+        writing = 1'b0;
+      end
+      while (writing) begin
+        @(reg_tick);
+        if (overtemp_alarm !== level) begin
+          level_edge = -1;
+        end else if (level_edge < 0) begin
+          level_edge = cycle;
+        end
+      end
+    join
+    if (level_edge < 0 || level_edge > write_response_edge + 4) begin
+      fail($sformatf("%s: alarm reached %b at edge %0d, write response at edge %0d", what, level, level_edge,
+                     write_response_edge));
+    end
+    alarm_level = level;
+    expect_alarm_steady(level, $sformatf("%s, threshold %0d hysteresis %0d", what, threshold_register,
+                                         hysteresis_register));
+  endtask
+
+  task automatic test_hysteresis();
+    bit [9:0] code;
+    bit [9:0] threshold;
+    bit [9:0] hysteresis;
+    bit [31:0] data;
+    bit [1:0] response;
+    int held;
+    $display("phase: HYSTERESIS register");
+    expect_read(ADDRESS_HYSTERESIS, 32'h0, 32'hFFFF_FFFF, "hysteresis after reset");
+    write_register(ADDRESS_HYSTERESIS, 32'hFFFF_FFFF);
+    expect_read(ADDRESS_HYSTERESIS, 32'h3FF, 32'hFFFF_FFFF, "hysteresis bits");
+    write_register(ADDRESS_HYSTERESIS, 32'hFFFF_FC05);
+    expect_read(ADDRESS_HYSTERESIS, 32'h005, 32'hFFFF_FFFF, "hysteresis upper bits ignored");
+    expect_read(ADDRESS_HYSTERESIS + 3, 32'h005, 32'hFFFF_FFFF, "hysteresis low address bits ignored");
+    expect_read(ADDRESS_THRESHOLD, 32'h3FF, 32'hFFFF_FFFF, "threshold beside hysteresis");
+    write_register(ADDRESS_THRESHOLD, 32'h155);
+    expect_read(ADDRESS_HYSTERESIS, 32'h005, 32'hFFFF_FFFF, "hysteresis after a threshold write");
+    write_register(ADDRESS_HYSTERESIS, 32'h2AA);
+    expect_read(ADDRESS_THRESHOLD, 32'h155, 32'hFFFF_FFFF, "threshold after a hysteresis write");
+    foreach (address_list[index]) begin
+      if (address_list[index] < 16'h1000) begin
+        axi_read(address_list[index], data, response);
+      end
+    end
+    axi_read(16'h0088, data, response);
+    axi_write(16'h0080, 32'hFFFF_FFFF, response);
+    axi_write(16'h0088, 32'hFFFF_FFFF, response);
+    expect_read(ADDRESS_HYSTERESIS, 32'h2AA, 32'hFFFF_FFFF, "hysteresis after writes beside it");
+
+    // the sensor runs from here on
+    temperature_code = 10'd390;
+    write_register(ADDRESS_THRESHOLD, 400);
+    write_register(ADDRESS_HYSTERESIS, 0);
+    write_register(ADDRESS_CONTROL, 1);
+    alarm_level = 1'b0;
+
+    $display("phase: set and clear boundaries, threshold 400, hysteresis 5");
+    write_alarm_register(ADDRESS_HYSTERESIS, 5, 1'b0, "hysteresis 5 with the alarm clear");
+    step_temperature(390, 1'b0, "below threshold");
+    step_temperature(400, 1'b0, "at threshold");
+    step_temperature(401, 1'b1, "threshold + 1");
+    step_temperature(405, 1'b1, "above threshold");
+    for (int step = 400; step >= 396; step--) begin
+      step_temperature(10'(step), 1'b1, "above the clear level");
+    end
+    step_temperature(395, 1'b0, "at the clear level");
+    step_temperature(398, 1'b0, "between clear level and threshold, from below");
+    step_temperature(400, 1'b0, "at threshold, from below");
+    step_temperature(405, 1'b1, "above threshold again");
+    step_temperature(394, 1'b0, "one below the clear level");
+    step_temperature(405, 1'b1, "above threshold again");
+    step_temperature(396, 1'b1, "clear level + 1");
+
+    $display("phase: register writes while the alarm is set");
+    step_temperature(398, 1'b1, "held");
+    write_alarm_register(ADDRESS_HYSTERESIS, 10, 1'b1, "hysteresis raised");
+    write_alarm_register(ADDRESS_HYSTERESIS, 3, 1'b1, "clear level + 1 by hysteresis");
+    write_alarm_register(ADDRESS_HYSTERESIS, 2, 1'b0, "clear level reached by hysteresis");
+    write_alarm_register(ADDRESS_HYSTERESIS, 5, 1'b0, "hysteresis raised with the alarm clear");
+    step_temperature(405, 1'b1, "set");
+    step_temperature(398, 1'b1, "held");
+    write_alarm_register(ADDRESS_THRESHOLD, 402, 1'b1, "threshold raised above the code");
+    write_alarm_register(ADDRESS_THRESHOLD, 403, 1'b0, "clear level reached by threshold");
+    write_alarm_register(ADDRESS_THRESHOLD, 398, 1'b0, "threshold lowered to the code");
+    write_alarm_register(ADDRESS_THRESHOLD, 397, 1'b1, "threshold lowered below the code");
+    write_alarm_register(ADDRESS_THRESHOLD, 400, 1'b1, "threshold back to 400");
+
+    $display("phase: partial strobes on HYSTERESIS while the alarm is set");
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      expect_write(ADDRESS_HYSTERESIS, 32'h0, SLVERR, "partial strobe on hysteresis", 4'(strobe));
+    end
+    expect_alarm_steady(1'b1, "after partial strobes");
+    expect_read(ADDRESS_HYSTERESIS, 32'h5, 32'hFFFF_FFFF, "hysteresis kept over partial strobes");
+
+    $display("phase: core reset keeps hysteresis and alarm");
+    @(reg_tick);
+    core_rst_n = 1'b0;
+    wait_core_cycles(30);
+    expect_read(ADDRESS_HYSTERESIS, 32'h5, 32'hFFFF_FFFF, "hysteresis during core reset");
+    expect_write(ADDRESS_HYSTERESIS, 5, OKAY, "hysteresis write during core reset");
+    expect_alarm_steady(1'b1, "during core reset");
+    @(reg_tick);
+    core_rst_n = 1'b1;
+    wait_core_cycles(20);
+    expect_alarm_steady(1'b1, "after core reset");
+
+    $display("phase: register reset with the alarm set, then an access in the first cycle");
+    reg_reset_pulse(160.0);
+    if (overtemp_alarm !== 1'b0) fail("alarm in register reset");
+    fork
+      write_register(ADDRESS_HYSTERESIS, 7);
+      expect_read(ADDRESS_THRESHOLD, 32'h3FF, 32'hFFFF_FFFF, "threshold in the first cycle after register reset");
+    join
+    if (write_accept_edge != reg_leave_reset_edge) begin
+      fail($sformatf("hysteresis write taken at edge %0d, register domain out of reset at edge %0d",
+                     write_accept_edge, reg_leave_reset_edge));
+    end
+    alarm_level = 1'b0;
+    expect_alarm_steady(1'b0, "after register reset");
+    expect_read(ADDRESS_TEMP, 32'h0, 32'hFFFF_FFFF, "temperature after register reset");
+    expect_read(ADDRESS_HYSTERESIS, 32'h7, 32'hFFFF_FFFF, "hysteresis written in the first cycle");
+    temperature_code = 10'd398;
+    write_register(ADDRESS_CONTROL, 1);
+    step_temperature(398, 1'b0, "threshold at reset value");
+    write_alarm_register(ADDRESS_THRESHOLD, 400, 1'b0, "threshold 400 after register reset");
+    step_temperature(401, 1'b1, "threshold + 1");
+    step_temperature(394, 1'b1, "clear level + 1");
+    step_temperature(393, 1'b0, "at the clear level");
+
+    $display("phase: clear level floors at 0, threshold 20");
+    step_temperature(10, 1'b0, "below the clear level");
+    write_alarm_register(ADDRESS_THRESHOLD, 20, 1'b0, "threshold 20");
+    write_alarm_register(ADDRESS_HYSTERESIS, 19, 1'b0, "hysteresis 19");
+    step_temperature(21, 1'b1, "threshold + 1");
+    step_temperature(2, 1'b1, "clear level + 1");
+    step_temperature(1, 1'b0, "at the clear level");
+    step_temperature(21, 1'b1, "threshold + 1");
+    write_alarm_register(ADDRESS_HYSTERESIS, 20, 1'b1, "hysteresis equal to threshold");
+    step_temperature(1, 1'b1, "clear level 0 + 1");
+    step_temperature(0, 1'b0, "at clear level 0");
+    step_temperature(21, 1'b1, "threshold + 1");
+    write_alarm_register(ADDRESS_HYSTERESIS, 21, 1'b1, "hysteresis above threshold");
+    step_temperature(1, 1'b1, "floored clear level + 1");
+    step_temperature(0, 1'b0, "at the floored clear level");
+
+    $display("phase: threshold 0");
+    write_alarm_register(ADDRESS_THRESHOLD, 0, 1'b0, "threshold 0");
+    write_alarm_register(ADDRESS_HYSTERESIS, 1, 1'b0, "hysteresis 1");
+    step_temperature(1, 1'b1, "threshold + 1");
+    write_alarm_register(ADDRESS_HYSTERESIS, 10'h3FF, 1'b1, "hysteresis 0x3FF");
+    step_temperature(0, 1'b0, "at threshold and clear level");
+    step_temperature(1, 1'b1, "threshold + 1");
+    step_temperature(10'h3FF, 1'b1, "top code");
+    write_alarm_register(ADDRESS_HYSTERESIS, 0, 1'b1, "hysteresis 0");
+    step_temperature(0, 1'b0, "at threshold");
+
+    $display("phase: threshold 0x3FF");
+    write_alarm_register(ADDRESS_THRESHOLD, 10'h3FE, 1'b0, "threshold 0x3FE");
+    step_temperature(10'h3FE, 1'b0, "at threshold");
+    step_temperature(10'h3FF, 1'b1, "threshold + 1");
+    write_alarm_register(ADDRESS_HYSTERESIS, 1, 1'b1, "hysteresis 1");
+    write_alarm_register(ADDRESS_THRESHOLD, 10'h3FF, 1'b1, "threshold 0x3FF, code above the clear level");
+    write_alarm_register(ADDRESS_HYSTERESIS, 0, 1'b0, "clear level 0x3FF");
+    write_alarm_register(ADDRESS_HYSTERESIS, 10'h3FF, 1'b0, "clear level 0");
+    step_temperature(10'h3FE, 1'b0, "below threshold 0x3FF");
+    step_temperature(10'h3FF, 1'b0, "at threshold 0x3FF");
+
+    // codes, thresholds and hysteresis around each other, expected from the alarm rule
+    $display("phase: 30 random steps around the threshold");
+    code = 10'h3FF;
+    threshold = 10'($urandom_range(100, 900));
+    hysteresis = 10'h3FF;
+    write_alarm_register(ADDRESS_THRESHOLD, threshold, alarm_after(alarm_level, code, threshold, hysteresis),
+                         "random threshold");
+    for (int step = 0; step < 30; step++) begin
+      case ($urandom_range(0, 5))
+        0: begin
+          threshold = threshold + 10'($urandom_range(0, 8)) - 10'd4;
+          write_alarm_register(ADDRESS_THRESHOLD, threshold, alarm_after(alarm_level, code, threshold, hysteresis),
+                               "random threshold");
+        end
+        1: begin
+          hysteresis = ($urandom_range(0, 7) == 0) ? 10'($urandom) : 10'($urandom_range(0, 12));
+          write_alarm_register(ADDRESS_HYSTERESIS, hysteresis, alarm_after(alarm_level, code, threshold, hysteresis),
+                               "random hysteresis");
+        end
+        default: begin
+          code = threshold + 10'($urandom_range(0, 16)) - 10'd12;
+          step_temperature(code, alarm_after(alarm_level, code, threshold, hysteresis), "random code");
+        end
+      endcase
+      if (alarm_level && code <= threshold) held++;
+    end
+    $display("phase: alarm held at or below the threshold after %0d of 30 steps", held);
+    write_register(ADDRESS_CONTROL, 0);
+  endtask
+
   // four-state check after reset
   task automatic test_xcheck();
     setup_random_tables(4, 6);
@@ -3203,6 +3450,7 @@
       "range_order": test_range_order();
       "range_fields": test_range_fields();
       "range_bounds": test_range_bounds();
+      "hysteresis": test_hysteresis();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/sim/bench/run.sh
+++ b/sim/bench/run.sh
@@ -10,7 +10,7 @@
 mkdir -p "$out"
 runs=("+test=workload" "+test=table_writes" "+test=directed" "+test=resets" "+test=random_start +seed=7"
       "+test=readback" "+test=sensor" "+test=register_map" "+test=range_order" "+test=range_fields"
-      "+test=range_bounds")
+      "+test=range_bounds" "+test=hysteresis")
 
 # list the sources, packages first
 list=$out/files.f
