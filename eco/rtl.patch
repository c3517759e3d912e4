--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -76,6 +76,7 @@
     logic control;
     logic window;
     logic threshold;
+    logic hysteresis;
     logic temperature;
     logic voltage;
     logic operation_address;
@@ -94,6 +95,7 @@
     hit.control = address[15:2] == 14'h0003;
     hit.window = address[15:2] == 14'h0004;
     hit.threshold = address[15:2] == 14'h0005;
+    hit.hysteresis = address[15:2] == 14'h0021;
     hit.temperature = address[15:2] == 14'h0006;
     hit.voltage = address[15:2] == 14'h0007;
     hit.operation_address = address[15:2] == 14'h0008;
@@ -118,6 +120,7 @@
   logic         write_execute;
   logic         write_control;
   logic         write_threshold;
+  logic         write_hysteresis;
   logic         write_operation_address;
   logic [7:0]   write_operation_data;
   logic         operation_entry_valid;
@@ -128,6 +131,8 @@
   decode_t      read_hit;
   logic [31:0]  read_value;
   logic [9:0]   threshold;
+  logic [9:0]   hysteresis;
+  logic [9:0]   clear_level;
   logic [7:0]   operation_address_register;
   logic [2:0]   operation_lane_register;
   logic         operation_failed;
@@ -187,6 +192,7 @@
   assign write_execute = (write_state == WRITE_COLLECT) & address_taken & data_taken & write_strobe_full;
   assign write_control = write_execute & write_hit.control;
   assign write_threshold = write_execute & write_hit.threshold;
+  assign write_hysteresis = write_execute & write_hit.hysteresis;
   assign write_operation_address = write_execute & write_hit.operation_address;
   assign operation_entry_valid = (write_data[1:0] != 2'd0) || ({1'b0, operation_address_register[6:0]} < 8'(RANGE_ENTRIES));
 
@@ -312,7 +318,7 @@
   end
 
   // Configuration registers
-  assign configuration_enable = reg_reset | write_control | write_threshold;
+  assign configuration_enable = reg_reset | write_control | write_threshold | write_hysteresis;
 
   clock_gate u_configuration_gate (
     .clk         (reg_clk),
@@ -325,6 +331,7 @@
     if (reg_reset) begin
       sensor_enable <= 1'b0;
       threshold <= 10'h3FF;
+      hysteresis <= '0;
     end else begin
       if (write_control) begin
         sensor_enable <= write_data[0];
@@ -332,6 +339,9 @@
       if (write_threshold) begin
         threshold <= write_data[9:0];
       end
+      if (write_hysteresis) begin
+        hysteresis <= write_data[9:0];
+      end
     end
   end
 
@@ -396,10 +406,17 @@
     end
   end
 
-  // Over-temperature alarm
+  // Over-temperature alarm with hysteresis
+  // It sets above THRESHOLD and, once set, clears at or below the clear level, THRESHOLD minus
+  // HYSTERESIS or 0 where HYSTERESIS is larger. With HYSTERESIS at 0 the clear level is
+  // THRESHOLD, and the alarm is that of release 1.0.
+  assign clear_level = (hysteresis > threshold) ? 10'd0 : threshold - hysteresis;
+
   always_ff @(posedge reg_clk) begin
     if (reg_reset) begin
       overtemp_alarm <= 1'b0;
+    end else if (overtemp_alarm) begin
+      overtemp_alarm <= temperature_captured & (temperature_code > clear_level);
     end else begin
       overtemp_alarm <= temperature_captured & (temperature_code > threshold);
     end
@@ -438,6 +455,9 @@
     if (read_hit.threshold) begin
       read_value[9:0] = threshold;
     end
+    if (read_hit.hysteresis) begin
+      read_value[9:0] = hysteresis;
+    end
     if (read_hit.temperature) begin
       read_value[16] = temperature_captured;
       read_value[9:0] = temperature_code;
