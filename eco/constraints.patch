--- a/constraints/anycast_resolver.sdc
+++ b/constraints/anycast_resolver.sdc
@@ -163,8 +163,9 @@
   # Cut hold into the handshake's data pins, which carry nothing while every flop takes its
   # scan input. reg_clk and sensor_ref_clk stay asynchronous in the chip even where the tester
   # drives them in phase. The chains between the two domains pass lockup latches and stay timed.
-  set sensor_side_data [get_pins {u_sensor_interface.u_*_sync.first_stage*/D}]
-  set register_side_data [get_pins {u_sensor_interface.*_code*/D u_sensor_interface.*_captured*/D u_sensor_interface.u_*_sync.first_stage*/D}]
+  # Each list holds only pins that the other clock launches into.
+  set sensor_side_data [get_pins {u_sensor_interface.u_enable_sync.first_stage*/D u_sensor_interface.u_ack_sync.first_stage*/D}]
+  set register_side_data [get_pins {u_sensor_interface.temperature_*/D u_sensor_interface.voltage_*/D u_sensor_interface.u_request_sync.first_stage*/D}]
   set_false_path -hold -from [get_clocks reg_clk] -to $sensor_side_data
   set_false_path -hold -from [get_clocks sensor_ref_clk] -to $register_side_data
 }
