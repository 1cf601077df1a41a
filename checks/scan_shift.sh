#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh  Shift a pattern through every scan chain
# ----------------------------------------------------------------------
# Usage: checks/scan_shift.sh [-w WORK_DIR] NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS ...]

set -uo pipefail

checks_dir=$(cd "$(dirname "$0")" && pwd)
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work_dir=""
arguments=()

# A failing run keeps its work folder for inspection
fail() {
  trap - EXIT
  echo "scan_shift: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    -w)
      work_dir=$2
      shift 2
      ;;
    -h|--help)
      sed -n '5s/^# //p' "$0"
      exit 0
      ;;
    *)
      arguments+=("$(realpath -m "$1")")
      shift
      ;;
  esac
done

# ----------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------

for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

if [ ${#arguments[@]} -lt 2 ] || [ $(( ${#arguments[@]} % 2 )) -ne 0 ]; then
  fail "expected NETLIST CHAINS pairs, got ${#arguments[@]} arguments"
fi
for file in "${arguments[@]}" "$checks_dir/scan_shift.py" "$checks_dir/macro_models.v"; do
  [ -f "$file" ] || fail "missing $file"
done

if [ -z "$work_dir" ]; then
  work_dir=$(mktemp -d "${TMPDIR:-/tmp}/scan_shift.XXXXXX") || fail "no work folder"
  trap 'rm -rf "$work_dir"' EXIT
fi
mkdir -p "$work_dir" || fail "cannot make $work_dir"
work_dir=$(realpath "$work_dir")

start=$(date +%s)

# ----------------------------------------------------------------------
# Cell models from the kit's liberty
# ----------------------------------------------------------------------

# Typical corner of every threshold; the flops become registers written
# with nonblocking assignments, so a zero-delay clock tree cannot race
# the data. The clock gates carry no function in the liberty and come
# from macro_models.v.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for threshold in LVT RVT SLVT; do
    library=$(ls "$platform_dir"/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no $group $threshold liberty in $platform_dir/lib/NLDM"
    libraries+=("$library")
  done
done

script=""
for library in "${libraries[@]}"; do
  script+="read_liberty -ignore_miss_func $library; "
done
timeout 120 yosys -q -l "$work_dir/cells.log" -p "$script write_verilog -noattr $work_dir/cells.v" \
  > /dev/null 2>&1 || fail "yosys cell models, see $work_dir/cells.log"
sed -i '1i // Written by checks/scan_shift.sh with yosys' "$work_dir/cells.v"

# ----------------------------------------------------------------------
# Chain trace and bench
# ----------------------------------------------------------------------

timeout 300 python3 "$checks_dir/scan_shift.py" "$work_dir" "$work_dir/cells.v:$checks_dir/macro_models.v" \
  "${arguments[@]}" > "$work_dir/trace.log" 2>&1
trace_status=$?
grep -E '^(trace|flops|problem|error)' "$work_dir/trace.log" | grep -vE '^trace .* file +([0-9]+) +netlist +\1$' | head -n 40
structure_line=$(grep '^structure ' "$work_dir/trace.log")
[ -n "$structure_line" ] || fail "chain trace stopped, see $work_dir/trace.log ($(grep -m1 '^error' "$work_dir/trace.log"))"
echo "$structure_line"

# ----------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------

mapfile -t netlists < "$work_dir/netlists.f"
timeout 300 iverilog -o "$work_dir/scan_shift.vvp" -s scan_shift_tb "$work_dir/scan_shift_tb.v" \
  "$work_dir/cells.v" "$checks_dir/macro_models.v" "$work_dir/stand_ins.v" "${netlists[@]}" \
  > "$work_dir/compile.log" 2>&1 || fail "iverilog compile, see $work_dir/compile.log"

timeout 1800 vvp -n "$work_dir/scan_shift.vvp" > "$work_dir/simulate.log" 2>&1
simulate_status=$?
grep '^shift ' "$work_dir/simulate.log" | grep -v ' 0 wrong, 0 unknown' | head -n 40
seconds=$(( $(date +%s) - start ))
[ $simulate_status -eq 0 ] || fail "vvp exit status $simulate_status after $seconds s, see $work_dir/simulate.log"
result_line=$(grep '^result ' "$work_dir/simulate.log") || fail "no result line in $work_dir/simulate.log"

read -r _ problems _ chains _ _ _ _ longest _ <<< "$structure_line"
longest=${longest%,}
read -r _ failed _ _ _ _ cycles _ <<< "$result_line"
shifted=$(grep -c '^shift ' "$work_dir/simulate.log")
for count in "$problems" "$chains" "$longest" "$failed" "$cycles"; do
  [[ $count =~ ^[0-9]+$ ]] || fail "unreadable summary in $work_dir/trace.log or simulate.log"
done

if [ "$trace_status" -ne 0 ] || [ "$problems" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$shifted" -ne "$chains" ]; then
  fail "$failed of $chains chains shift wrong, $problems netlist problems, longest $longest, $cycles cycles ($seconds s)"
fi
echo "scan_shift: PASS $chains chains shift back after their length, polarity as the length implies, netlist matches the chain file; longest $longest, $cycles cycles ($seconds s)"
