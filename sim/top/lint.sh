#!/bin/sh
# Top lint

set -e
cd "$(dirname "$0")/../.."

# Check the top with every module below it
echo "lint: anycast_resolver"
verilator --lint-only -Wall -Wno-TIMESCALEMOD --timing --top-module anycast_resolver \
  sim/top/lint.vlt sim/lane/lint.vlt \
  rtl/common/resolver_pkg.sv \
  views/thermal_sensor/thermal_sensor_stimulus.sv views/thermal_sensor/thermal_sensor.sv \
  sim/cells/ICGx1_ASAP7_75t_R.sv models/fakeram7_256x32.sv models/fakeram_256x64.sv \
  rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/bit_sync.sv \
  rtl/common/header_ram.sv rtl/common/member_bank.sv \
  rtl/lane/*.sv rtl/top/*.sv
echo "lint: clean"
