#!/bin/bash
# Equivalence check of a netlist against the RTL

set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: run.sh LEVEL NETLIST [CASE]   (NETLIST: a .v or a stage .odb)" >&2
  exit 2
fi
level=$1
netlist=$(realpath "$2")
case_file=${3:+$(realpath "$3")}
here=$(realpath "$(dirname "$0")")
root=$(realpath "$here/../..")
threads=${EQCHECK_THREADS:-8}
revision=${EQCHECK_REV:-HEAD}
folder=${EQCHECK_SRC:+$(realpath "$EQCHECK_SRC")}
budget=${EQCHECK_BUDGET_S:-540}
start=$(date +%s)

step() { echo "eqcheck: $* ($(( $(date +%s) - start )) s)"; }

# Read the level's settings from the make include
settings=$(make -s --no-print-directory -C "$root" "eqcheck-settings-$level") || {
  echo "eqcheck: no settings for level $level" >&2
  exit 1
}
eval "$settings"
[ -f "$netlist" ] || { echo "eqcheck: no netlist $netlist" >&2; exit 1; }

# Work in the real folder, because the checker refuses a path through a symbolic link
name=$(basename "$netlist"); name=${name%.*}${case_file:+_$(basename "$case_file" .case)}
work=$(realpath -m "$root/build")/eqcheck/$level/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/src"
cd "$work"
step "level $level, netlist $netlist${case_file:+, case $case_file}, in $work"

# Take the RTL and constraints from a source folder, else from git
# A level's constraints given by an absolute path are read where they lie.
copied=(rtl)
if [[ $EQ_SDC == /* ]]; then
  sdc=$EQ_SDC
else
  sdc=$work/src/$EQ_SDC
  copied+=("$EQ_SDC")
fi
folder=${folder:-${EQ_SRC:-}}
if [ -n "$folder" ]; then
  folder=$(realpath "$folder")
  source_name=$folder
  for path in "${copied[@]}"; do
    [ -e "$folder/$path" ] || { echo "eqcheck: no $path in $folder" >&2; exit 1; }
  done
  (cd "$folder" && cp -r --parents "${copied[@]}" "$work/src/")
else
  source_name=$(git -C "$root" rev-parse --short "$revision")
  git -C "$root" archive "$revision" "${copied[@]}" | tar -x -C src
  if ! git -C "$root" diff --quiet "$revision" -- "${copied[@]}"; then
    step "note: the work tree's RTL or constraints differ from $source_name, which is what is checked"
  fi
fi
[ -f "$sdc" ] || { echo "eqcheck: no constraints $sdc" >&2; exit 1; }
rtl=()
for pattern in $EQ_RTL; do
  for file in src/$pattern; do
    [ -f "$file" ] || { echo "eqcheck: no RTL file $pattern in $source_name" >&2; exit 1; }
    [[ " ${rtl[*]:-} " == *" $PWD/$file "* ]] || rtl+=("$PWD/$file")
  done
done
step "RTL of $source_name: ${#rtl[@]} files"

libs=($EQ_LIBS $EQ_MACRO_LIBS)
lib_args=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "eqcheck: no library $lib" >&2; exit 1; }
  lib_args+=(--lib "$lib")
done

# Write the reference without the scan outputs
remove_args=()
for port in $EQ_SCAN_OUTPUTS; do remove_args+=(--remove-port "$port"); done
$EQ_SYNTH_EXE ref --top "$EQ_TOP" "${lib_args[@]}" "${remove_args[@]}" --threads "$threads" \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1 || {
  tail -20 ref.log
  echo "eqcheck: the reference could not be written" >&2
  exit 1
}
step "reference written, findings: $(cut -d' ' -f1 in/ref.findings | sort | uniq -c | tr -s ' \n' ' ')"

# Synthesize again with the inner stages kept, as hints for the proof
mkdir -p synth
EQCHECK_STAGES=$work/in/stages DESIGN_NAME=$EQ_TOP SYNTH_OUT_DIR=$work/synth \
  SYNTH_LIBS="$EQ_LIBS" SYNTH_MACRO_LIBS="$EQ_MACRO_LIBS" SYNTH_LEFS="$EQ_LEFS" \
  SYNTH_DONT_USE="$EQ_DONT_USE" SYNTH_FILES="${rtl[*]}" SYNTH_SDC="$sdc" \
  SYNTH_SDC_DIRS="$EQ_SDC_DIRS" SYNTH_THREADS="$threads" \
  $EQ_SYNTH_EXE "$here/synth_stages.tcl" "$root/tools/synth.tcl" > synth.log 2>&1 || {
  tail -20 synth.log
  echo "eqcheck: synthesis for the hints failed" >&2
  exit 1
}
if [ -f "$EQ_SYNTH_NETLIST" ] && cmp -s <(grep -v generated-by "synth/$EQ_TOP.v") <(grep -v generated-by "$EQ_SYNTH_NETLIST"); then
  step "hints written; their synthesis gives the flow's netlist exactly"
else
  step "hints written; note: their synthesis differs from $EQ_SYNTH_NETLIST, so the flow's netlist is not of $source_name or was made otherwise"
fi

# Write the netlist of a stage database
if [[ $netlist == *.odb ]]; then
  ODB=$netlist NETLIST=$work/netlist.v $EQ_PNR_EXE -exit -no_init -threads "$threads" \
    "$here/write_netlist.tcl" > netlist.log 2>&1 || {
    tail -20 netlist.log
    echo "eqcheck: no netlist could be written from $netlist" >&2
    exit 1
  }
else
  cp "$netlist" netlist.v
fi

# Copy the netlist without the scan outputs, and make the fault of a case
prepare_args=()
for port in $EQ_SCAN_OUTPUTS; do prepare_args+=(--remove-output "$port"); done
# Scan stitching rewires the lanes' scan inputs at the top, which only shift mode uses
[ "$EQ_TOP" != anycast_resolver ] || prepare_args+=(--rejoin-scan-in)
[ -z "$case_file" ] || prepare_args+=(--case "$case_file")
python3 "$here/prepare_netlist.py" netlist.v in/net.v "${prepare_args[@]}"
step "netlist copied to in/net.v"

# Write the job
quoted() { local first=1; for word in "$@"; do [ $first = 1 ] || printf ', '; printf "'%s'" "$word"; first=0; done; }
clocks=($EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(quoted "${libs[@]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  # Several clocks need the pulse rule off; crossings and glitches then go unchecked
  [ ${#clocks[@]} -eq 1 ] || echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Run the check; only exit 0 is a proof
step "check started, budget $budget s, $threads threads"
set +e
timeout $((budget + 120)) eqcheck --config job.yaml > check.log 2>&1
status=$?
set -e
grep -h "Verdict\|Found difference for\|suspect" check.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /' | cut -c1-400 | head -8
step "check ended with exit $status"

if [ -n "$case_file" ]; then
  if [ $status -eq 1 ]; then
    echo "eqcheck: the bad case was found not equivalent, as it must be"
    exit 0
  fi
  echo "eqcheck: FAIL: the bad case ended with exit $status, not 1 (not equivalent)" >&2
  exit 1
fi
case $status in
  0) echo "eqcheck: PASS: $EQ_TOP is equivalent to the RTL of $source_name" ;;
  1) echo "eqcheck: FAIL: not equivalent (see $work/check.log and eqcheck.log)" >&2 ;;
  2) echo "eqcheck: FAIL: no answer within the budget" >&2 ;;
  124) echo "eqcheck: FAIL: stopped by the time limit" >&2 ;;
  *) echo "eqcheck: FAIL: the check could not run (exit $status, see $work/check.log)" >&2 ;;
esac
[ $status -eq 0 ]
