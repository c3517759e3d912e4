#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci

# Last layout stage that each level reaches in CI
top_last_target=${TOP_CI_TARGET:-top-final}
top_last_def=${TOP_CI_DEF:-build/anycast_resolver/place.def}
lane_metrics=build/resolver_lane/orfs/logs/asap7/resolver_lane/base
top_metrics=build/anycast_resolver/logs/asap7/anycast_resolver/base

passed=0
failed=0
failures=()

# Run one check and count it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "=== $name: started $(date +%H:%M:%S)"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Start one check in the background, to be judged by collect
declare -A background_pids background_starts
start_step() {
  local name=$1
  shift
  echo "=== $name: started in the background $(date +%H:%M:%S)"
  "$@" > "$log_dir/$name.log" 2>&1 &
  background_pids[$name]=$!
  background_starts[$name]=$(date +%s)
}

# Wait for a background check and count it
collect() {
  local name=$1
  local took
  if wait "${background_pids[$name]}"; then
    passed=$((passed + 1))
    took=$(( $(date +%s) - background_starts[$name] ))
    echo "=== $name: pass (collected $took s after its start)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    took=$(( $(date +%s) - background_starts[$name] ))
    echo "=== $name: FAIL (collected $took s after its start), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A project check must reject its bad input
expect_failure() {
  if "$@"; then
    echo "the check passed a bad input"
    return 1
  fi
  echo "the check rejected its bad input, as it must"
}

# Sign-off run of some checks, judged by its verdict
signoff_only() {
  local config=$1
  local checks=$2
  local out=$3
  shift 3
  signoff run "$config" --only "$checks" --out "$out" "$@"
}

# Project's own checks
step lock signoff lock
step tools-check-bad-input expect_failure env PATH=/nonexistent "$BASH" tools/check_tools.sh
step model python3 model/test_resolver_model.py
step model-bad-input expect_failure python3 model/test_resolver_model.py --bad-input
step views python3 tests/views/check_views.py
step four-state bash sim/bench/run.sh four-state
step lint make lint
step slack-check-bad-input expect_failure python3 tests/flow/check_slack.py tests/flow/cases/negative_setup.txt --key check_case --pending /dev/null

# Bench and design at both levels
step signoff-top-bench signoff_only signoff/anycast_resolver.toml lock,design,bench build/signoff/ci-top-bench
step signoff-lane-bench signoff_only signoff/resolver_lane.toml lock,design,bench build/signoff/ci-lane-bench

# Mutants in the background while the layout runs
echo "=== mutants: started in the background $(date +%H:%M:%S)"
signoff_only signoff/anycast_resolver.toml mutants build/signoff/ci-top-mutants -j 4 > "$log_dir/mutants-top-run.log" 2>&1 &
top_mutants=$!
signoff_only signoff/resolver_lane.toml mutants build/signoff/ci-lane-mutants -j 3 > "$log_dir/mutants-lane-run.log" 2>&1 &
lane_mutants=$!

# Coverage at both levels, from RTL freeze on, in the background too
echo "=== coverage: started in the background $(date +%H:%M:%S)"
signoff_only signoff/anycast_resolver.toml coverage build/signoff/ci-top-coverage -j 2 > "$log_dir/coverage-top-run.log" 2>&1 &
top_coverage=$!
signoff_only signoff/resolver_lane.toml coverage build/signoff/ci-lane-coverage -j 2 > "$log_dir/coverage-lane-run.log" 2>&1 &
lane_coverage=$!

# Lane layout to the final database and its views, then its checks
step lane-flow make lane-final lane-views

# Early sign-off and equivalence of the lane while the top is laid out
start_step lane-early signoff run signoff/resolver_lane.toml --early build/resolver_lane/place.def -j 2 --out build/signoff/ci-lane-early
start_step lane-equivalence make lane-equivalence EQCHECK_THREADS=4
step lane-route python3 tests/flow/check_route.py "$lane_metrics/5_2_route.json" --key resolver_lane_route
step lane-timing-ss make lane-timing LANE_STAGE=6_final LANE_CORNER=SS
step lane-slack-ss python3 tests/flow/check_slack.py build/resolver_lane/timing_6_final.txt --key resolver_lane_final_ss
step lane-timing-ff make lane-timing LANE_STAGE=6_final LANE_CORNER=FF
step lane-slack-ff python3 tests/flow/check_slack.py build/resolver_lane/timing_6_final_FF.txt --key resolver_lane_final_ff
step lane-timing-shift make lane-timing LANE_STAGE=6_final LANE_MODE=shift LANE_CORNER=FF
step lane-slack-shift python3 tests/flow/check_slack.py build/resolver_lane/timing_6_final_shift_FF.txt --key resolver_lane_final_shift_ff
step lane-floorplan make lane-check LANE_CHECK_DEF=build/resolver_lane/final/resolver_lane.def
step lane-slvt python3 tests/flow/check_slvt.py build/resolver_lane/final/resolver_lane.def
step slvt-check-bad-input expect_failure python3 tests/flow/check_slvt.py tests/flow/cases/slvt_heavy.def
step lane-scan-shift make lane-scan-shift
step route-check-bad-input expect_failure python3 tests/flow/check_route.py tests/flow/cases/route_violations.json --key check_case --pending /dev/null

# Top layout as far as it goes, then its checks
step top-flow make "$top_last_target"
collect lane-early
collect lane-equivalence

# Longer checks of the top side by side, the crosstalk bound after its bad inputs
step crosstalk-bad-input make crosstalk-case
start_step top-early signoff run signoff/anycast_resolver.toml --early "$top_last_def" -j 3 --out build/signoff/ci-top-early
start_step top-equivalence make top-equivalence EQCHECK_THREADS=4
start_step spare-check-bad-input make spare-check-cases
start_step crosstalk make crosstalk XT_JOBS=4
step top-route python3 tests/flow/check_route.py "$top_metrics/5_2_route.json" --key anycast_resolver_route
step top-timing make top-timing TOP_STAGE=5_1_grt
step top-slack python3 tests/flow/check_slack.py build/anycast_resolver/timing_5_1_grt.txt --key anycast_resolver_grt
step top-timing-final make top-timing TOP_STAGE=6_final
step top-slack-final python3 tests/flow/check_slack.py build/anycast_resolver/timing_6_final.txt --key anycast_resolver_final
step top-scan make top-scan-check
step top-scan-shift make top-scan-shift
step flat-timing-bad-input make flat-timing-case
step handoff-check-bad-input make handoff-check-case
step top-slvt python3 tests/flow/check_slvt.py build/anycast_resolver/final.def
step top-channels python3 tests/flow/check_channels.py build/anycast_resolver/place.def --lef build/resolver_lane/views/resolver_lane.lef
step channel-check-bad-input expect_failure python3 tests/flow/check_channels.py tests/flow/cases/wide_channel.def --lef tests/flow/cases/lane_box.lef
step top-floorplan python3 tests/flow/check_top_floorplan.py build/anycast_resolver/place.def --plan build/anycast_resolver/floorplan/top_floorplan.tcl --config flow/anycast_resolver/config.mk
step top-floorplan-bad-input expect_failure python3 tests/flow/check_top_floorplan.py tests/flow/cases/top_floorplan_bad.def --plan tests/flow/cases/top_floorplan_plan.tcl --lane-lef tests/flow/cases/top_floorplan_views.lef --lane-def tests/flow/cases/top_floorplan_lane.def --sensor-lef tests/flow/cases/top_floorplan_views.lef --bank-lef tests/flow/cases/top_floorplan_views.lef --cell-lef tests/flow/cases/top_floorplan_views.lef
step top-floorplan-cases bash tests/flow/cases/top_floorplan_cases.sh
step sensor-drop-bad-input expect_failure python3 tests/flow/check_sensor_drop.py tests/flow/cases/sensor_drop_high
step port-skew-margin-bad-input make port-skew-margin-case

# The pin comparison of the release record must reject a moved pin and a changed pin order
step pins-check-bad-input expect_failure python3 tests/flow/compare_pins.py tests/flow/cases/pins/reference.def tests/flow/cases/pins/moved.def
step pins-order-bad-input expect_failure python3 tests/flow/compare_pins.py tests/flow/cases/pins/reference.def tests/flow/cases/pins/swapped.def

# Spare cells of both routed layouts
step spare-check make spare-check

# Collect the top's longer checks
collect top-early
collect top-equivalence
collect spare-check-bad-input
collect crosstalk

# Collect the background runs
wait_for() {
  local pid=$1
  local log=$2
  wait "$pid"
  local status=$?
  cat "$log"
  return $status
}
step mutants-top wait_for "$top_mutants" "$log_dir/mutants-top-run.log"
step mutants-lane wait_for "$lane_mutants" "$log_dir/mutants-lane-run.log"
step coverage-top wait_for "$top_coverage" "$log_dir/coverage-top-run.log"
step coverage-lane wait_for "$lane_coverage" "$log_dir/coverage-lane-run.log"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
