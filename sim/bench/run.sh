#!/bin/bash
# Testbench runs

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
simulator=${1:-verilator}
shift || true
out=build/bench/$simulator
mkdir -p "$out"
runs=("+test=workload" "+test=table_writes" "+test=directed" "+test=resets" "+test=random_start +seed=7"
      "+test=readback" "+test=sensor" "+test=register_map" "+test=range_order" "+test=range_fields"
      "+test=range_bounds" "+test=hysteresis")

# list the sources, packages first
list=$out/files.f
{
  ls rtl/common/*_pkg.sv
  ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v '_pkg.sv$'
  ls models/*.sv
  echo views/thermal_sensor/thermal_sensor_stimulus.sv
  echo views/thermal_sensor/thermal_sensor.sv
  echo sim/cells/ICGx1_ASAP7_75t_R.sv
  echo tb/anycast_resolver_tb.sv
} > "$list"

# judge one run by its last line
judge() {
  local name=$1
  local log=$2
  local last
  last=$(grep -E '^(BENCH PASS|BENCH FAIL)' "$log" | tail -1)
  # the simulator's own closing lines start with a dash
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "run $name: pass ($3 s)"
    return 0
  fi
  echo "run $name: FAIL ($3 s), ${last:-no verdict}, see $log"
  return 1
}

failures=0
case $simulator in
  verilator)
    echo "build: verilator into $out"
    if ! verilator --binary --timing -j 8 --top-module anycast_resolver_tb -Wno-fatal -Wno-lint -Wno-style \
         --Mdir "$out/obj" -f "$list" > "$out/build.log" 2>&1; then
      tail -30 "$out/build.log"
      echo "build failed"
      exit 1
    fi
    if [ $# -gt 0 ]; then
      runs=("$*")
    fi
    total=0
    for plusargs in "${runs[@]}"; do
      name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
      log=$out/$name.log
      echo "run $name: started"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 120 "$out/obj/Vanycast_resolver_tb" $plusargs +period_ns=0.667 > "$log" 2>&1
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      grep -E '^(phase|FIGURE|ERROR)' "$log" | head -40 | sed 's/^/  /'
      judge "$name" "$log" "$(printf %.1f "$seconds")" || failures=$((failures + 1))
    done
    echo "total run time $(printf %.1f "$total") s"
    ;;
  four-state)
    # The four-state simulator's command line stands in the tools folder.
    hook=${FOUR_STATE_HOOK:-tools/four_state_sim.sh}
    if [ ! -x "$hook" ]; then
      echo "four-state simulator hook $hook is missing"
      exit 1
    fi
    plusargs=${*:-+test=xcheck}
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/$name.log
    echo "run $name: started"
    start=$(date +%s)
    # shellcheck disable=SC2086
    "$hook" "$list" anycast_resolver_tb 1 $plusargs +period_ns=0.667 > "$log" 2>&1
    judge "$name" "$log" "$(( $(date +%s) - start ))" || failures=1
    ;;
  *)
    echo "usage: sim/bench/run.sh verilator|four-state [plusargs]"
    exit 2
    ;;
esac
exit $((failures > 0))
