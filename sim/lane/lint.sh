#!/bin/sh
# Lane lint

set -e
cd "$(dirname "$0")/../.."

# Check the RTL with -Wall, waivers in lint.vlt
echo "lint: verilator -Wall on resolver_lane"
verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module resolver_lane \
  sim/lane/lint.vlt -f sim/lane/files.f
echo "lint: PASS"
