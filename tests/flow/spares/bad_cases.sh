#!/bin/bash
# Spare check on faulty copies of a level's layout

set -u
cd "$(dirname "$0")/../../.."
level=${1:-}
platform_lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
cell_lefs=(--lef "$platform_lef/asap7_tech_1x_201209.lef"
  --lef "$platform_lef/asap7sc7p5t_28_R_1x_220121a.lef"
  --lef "$platform_lef/asap7sc7p5t_28_L_1x_220121a.lef"
  --lef "$platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef")

# Layout, faults and the names they touch, by level
# SPARE_FINAL_DEF and SPARE_PLACE_DEF can point the cases at another run of the level.
case $level in
  lane)
    design=resolver_lane
    final=${SPARE_FINAL_DEF:-build/resolver_lane/final/resolver_lane.def}
    place=${SPARE_PLACE_DEF:-build/resolver_lane/place.def}
    lefs=("${cell_lefs[@]}" --lef "$platform_lef/fakeram7_256x32.lef" --lef "$platform_lef/fakeram_256x64.lef")
    group=spare_elig_01
    cover=grid
    sizing=eligibility
    data_pin=('u_range_table.g_entry\[0\].valid$_DFF_P_' D)
    gated_pin=('u_range_table.g_entry\[0\].valid$_DFF_P_' CLK)
    ;;
  top)
    design=anycast_resolver
    final=${SPARE_FINAL_DEF:-build/anycast_resolver/final.def}
    place=${SPARE_PLACE_DEF:-build/anycast_resolver/place.def}
    lefs=("${cell_lefs[@]}" --lef build/resolver_lane/views/resolver_lane.lef
      --lef views/thermal_sensor/thermal_sensor.lef --lef "$platform_lef/fakeram_256x64.lef")
    group=spare_port_01
    cover=channel
    sizing=register_port
    data_pin=('u_register_port.overtemp_alarm$_DFF_P_' D)
    gated_pin=('u_register_port.threshold\[0\]$_DFFE_PP_' CLK)
    ;;
  *)
    echo "usage: $0 lane|top"
    exit 2
    ;;
esac
config=tests/flow/spares/$design.toml
cases=build/spare_cases/$level
mkdir -p "$cases"
status=0

# Check one DEF and compare the verdict and the named fault with what is expected
run_case() {
  local label=$1
  local def=$2
  local want=$3
  local message=$4
  local settings=${5:-$config}
  local log=$cases/$label.log
  python3 tests/flow/check_spares.py "$def" --reference "$place" --config "$settings" "${lefs[@]}" > "$log" 2>&1
  local got=$?
  if [ "$got" -ne "$want" ]; then
    echo "FAIL $label: exit $got, expected $want ($log)"
    status=1
  elif ! grep -q -E -- "$message" "$log"; then
    echo "FAIL $label: exit $got, but no line matching '$message' ($log)"
    status=1
  else
    echo "pass $label: exit $got, $(grep -m1 -E -- "$message" "$log" | cut -c1-150)"
  fi
}

# Make a faulty copy, then expect the check to name its fault
fault_case() {
  local label=$1
  local message=$2
  shift 2
  echo "making $label"
  if ! python3 tests/flow/spares/mutate_def.py "$final" "$cases/$label.def" "$@" > "$cases/$label.make.log" 2>&1; then
    echo "FAIL $label: the faulty copy could not be made ($cases/$label.make.log)"
    status=1
    return
  fi
  run_case "$label" "$cases/$label.def" 1 "$message"
}

# Edit a copy of the configuration, then expect the check of the unchanged layout to name its fault
config_case() {
  local label=$1
  local message=$2
  local edit=$3
  local copy=$cases/$label.toml
  echo "making $label"
  sed -E "$edit" "$config" > "$copy"
  if cmp -s "$config" "$copy"; then
    echo "FAIL $label: the edit '$edit' changed nothing in $config"
    status=1
    return
  fi
  run_case "$label" "$final" 1 "$message" "$copy"
}

echo "spare check cases of the $level: $final against $place"
run_case unchanged "$final" 0 "^PASSED"
fault_case nand2_deleted "^FAIL group: $group lacks nand2" delete "${group}_nand2"
fault_case output_joined "^FAIL gate output: ${group}_nor2 Y drives" load "${group}_nor2" Y
fault_case gate_moved "^FAIL placement: ${group}_xor2 moved" move "${group}_xor2" 54
fault_case gate_resized "^FAIL placement: ${group}_nand2 sized NAND2x1_ASAP7_75t_R -> NAND2x2_ASAP7_75t_R" \
  resize "${group}_nand2" NAND2x2_ASAP7_75t_R
fault_case flop_output_joined "^FAIL flop chain: ${group}_flop0 QN reaches" load "${group}_flop0" QN
fault_case tie_joined "^FAIL tie net: ${group}_lo reaches" load "${group}_tielo" L
fault_case region_deleted "^FAIL distance: [0-9]+ standard cells farther" region "$cover"
fault_case sizing_short "^FAIL sizing: case $sizing is short" starve "$config" "$sizing"

# Spare flops off their clock, scan enable, tie or chain
fault_case clock_on_data "^FAIL flop clock: ${group}_flop0 CLK is on [^ ]+, which is no clock net" \
  pin "${group}_flop0" CLK "${data_pin[@]}"
fault_case clock_gated "^FAIL flop clock: ${group}_flop0 CLK comes from [^ ]+ GCLK \(ICG[^)]*\), not straight" \
  pin "${group}_flop0" CLK "${gated_pin[@]}"
fault_case scan_enable_tied "^FAIL flop scan: ${group}_flop0 SE .* off the scan enable: comes from ${group}_tielo" \
  pin "${group}_flop0" SE "${group}_tielo" L
fault_case flop_tie_high "^FAIL flop tie: ${group}_flop0 D is on ${group}_hi, not ${group}_lo" \
  pin "${group}_flop0" D "${group}_tiehi" H
fault_case flop_tie_data "^FAIL flop tie: ${group}_flop1 D is on [^ ]+, not ${group}_lo" \
  pin "${group}_flop1" D "${data_pin[@]}"
fault_case scan_in_tied "^FAIL flop scan: ${group}_flop1 SI is open or off the chain: driven by ${group}_tielo" \
  pin "${group}_flop1" SI "${group}_tielo" L
fault_case scan_in_data "^FAIL flop scan: ${group}_flop0 SI is open or off the chain: driven by" \
  pin "${group}_flop0" SI "${data_pin[@]}"

# Sizing against the clock and the unit of a case
config_case case_clock_unknown "^FAIL input: .*sizing case [a-z_0-9]+ names clock ref_clk, which no region has" \
  '0,/^clock = /s/^clock = .*/clock = "ref_clk"/'
case $level in
  lane)
    fault_case range_entry_starved "^FAIL sizing: case range_entry is short: unit [0-9]+ has .*XOR/XNOR 0 of 4" \
      starve "$config" range_entry 21
    ;;
  top)
    fault_case clock_core "^FAIL flop clock: ${group}_flop0 CLK comes from port core_clk, not straight from reg_clk" \
      pin "${group}_flop0" CLK spare_results_01_flop0 CLK
    # The copy adds a reg_clk region without groups, so that register_port still names a known clock.
    config_case port_region_core_clk "^FAIL sizing: case register_port is short: flop 0 of 10$" \
      's/^port = "reg_clk"$/port = "core_clk"\nregister = "reg_clk"/'
    ;;
esac

[ "$status" -eq 0 ] && echo "all spare check cases of the $level behave as expected"
exit $status
