#!/bin/bash
# Top floorplan check on its cases

set -u
cd "$(dirname "$0")/../../.."
cases=tests/flow/cases
log_dir=$(mktemp -d)
trap 'rm -rf "$log_dir"' EXIT
status=0

# Run the check on one case of the two-lane floorplan
run_case() {
  local name=$1
  local log=$2
  shift 2
  python3 tests/flow/check_top_floorplan.py "$cases/top_floorplan_$name.def" \
    --plan "$cases/top_floorplan_plan.tcl" --lane-lef "$cases/top_floorplan_views.lef" \
    --lane-def "$cases/top_floorplan_lane.def" --sensor-lef "$cases/top_floorplan_views.lef" \
    --bank-lef "$cases/top_floorplan_views.lef" --cell-lef "$cases/top_floorplan_views.lef" \
    "$@" > "$log_dir/$log.log" 2>&1
}

# Expect a verdict and each named fault
expect() {
  local label=$1
  local want=$2
  local got=$3
  local log=$4
  shift 4
  local missing=0
  for message in "$@"; do
    if ! grep -q -E -- "$message" "$log"; then
      echo "  no line matching: $message"
      missing=1
    fi
  done
  if [ "$got" -ne "$want" ] || [ "$missing" -ne 0 ]; then
    echo "FAIL $label: exit $got, expected $want"
    sed 's/^/    /' "$log"
    status=1
  else
    echo "pass $label: exit $got"
  fi
}

echo "good layout"
run_case good good
expect "good layout passes" 0 $? "$log_dir/good.log" "^PASSED"

echo "faults in the placement, ports, wiring and grid"
run_case bad bad
expect "bad layout fails" 1 $? "$log_dir/bad.log" \
  "^FAIL u_lane1 .*plan orientation MX" \
  "^FAIL sensor centre .* 68\.4 um from the bank centroid" \
  "^FAIL 1 of 4 standard cells within 5\.0 um of the sensor outline" \
  "^FAIL 1 standard cells overlap a lane or the sensor" \
  "^FAIL 1 components in the notch" \
  "^FAIL result: .* 1 elsewhere" \
  "^FAIL request1: .* 1 elsewhere" \
  "^FAIL 1 port shapes in the notch" \
  "^FAIL 2 routed signal nets on M2 to M8, 1 above M7" \
  "^FAIL VSS has 0 M9 shapes"

echo "lane moved onto the sensor and not fixed"
run_case overlap overlap
expect "overlapping lane fails" 1 $? "$log_dir/overlap.log" \
  "^FAIL u_lane1 PLACED .* not FIXED, moved more than 1\.0 um from its slot" \
  "^FAIL 1 overlaps among the lanes and the sensor" \
  "u_lane1 and u_sensor"

echo "missing lane DEF"
run_case good absent --lane-def "$cases/top_floorplan_absent.def"
expect "missing input fails" 1 $? "$log_dir/absent.log" \
  "^FAIL lane DEF .* is missing" \
  "^FAIL sensor to bank centroid cannot be checked"

[ "$status" -eq 0 ] && echo "all top floorplan cases behave as expected"
exit $status
