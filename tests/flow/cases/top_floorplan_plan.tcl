# Two-lane floorplan for the top floorplan check's cases
set fp_die {0.000 0.000 100.000 200.000}
set fp_notch {50.000 100.000 100.000 200.000}
set fp_lane_size {40.000 40.000}
set fp_lanes [dict create]
dict set fp_lanes u_lane0 {0.000 155.000 R0}
dict set fp_lanes u_lane1 {0.000 5.000 MX}
set fp_sensor {15.500 95.000 R0}
set fp_sensor_halo {5.000}
set fp_channels {
  {0.000 45.000 40.000 155.000}
}
set fp_pin_groups [dict create]
dict set fp_pin_groups request0 {notch_west 50.000 159.000 191.000 {M4 M6}}
dict set fp_pin_groups request1 {notch_south 100.000 52.000 98.000 {M5 M7}}
dict set fp_pin_groups result {west 0.000 60.000 140.000 {M4 M6}}
dict set fp_pin_groups register {south 0.000 4.000 36.000 {M7}}
dict set fp_pin_groups clock {south 0.000 41.000 49.000 {M5}}
dict set fp_pin_groups test {south 0.000 41.000 49.000 {M7}}
set fp_bank_centroid {20.500 100.000}
