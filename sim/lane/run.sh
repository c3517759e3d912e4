#!/bin/sh
# Lane unit test

set -e
cd "$(dirname "$0")/../.."
out=build/lane_rtl/verilator
seed=${1:-1}
mkdir -p $out

# Build and run the testbench
echo "run: building lane_tb"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 --top-module lane_tb \
  -Mdir $out -f sim/lane/files.f sim/lane/lane_tb.sv > $out/build.log 2>&1
echo "run: lane_tb, seed $seed"
$out/Vlane_tb +verilator+seed+$seed
