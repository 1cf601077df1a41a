#!/usr/bin/env bash
# ----------------------------------------------------------------------
# four_state.sh  Control outputs known after reset from X
# ----------------------------------------------------------------------
# Usage: checks/four_state.sh [-w WORK_DIR] [REPLACEMENT.sv ...]

set -uo pipefail

checks_dir=$(cd "$(dirname "$0")" && pwd)
project_dir=$(dirname "$checks_dir")
work_dir=""
replacements=()

# A failing run keeps its work folder for inspection
fail() {
  trap - EXIT
  echo "four_state: FAIL $*"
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
      replacements+=("$1")
      shift
      ;;
  esac
done

# ----------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------

for tool in python3 yosys iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

if [ -z "$work_dir" ]; then
  work_dir=$(mktemp -d "${TMPDIR:-/tmp}/four_state.XXXXXX") || fail "no work folder"
  trap 'rm -rf "$work_dir"' EXIT
fi
mkdir -p "$work_dir" || fail "cannot make $work_dir"
work_dir=$(realpath "$work_dir")

# RTL list from design.json; a replacement takes the place of the file
# with its base name, so that a variant can be checked outside the tree
sources=$(python3 - "$project_dir" "${replacements[@]}" 2>&1 <<'EOF'
import json, os, sys
project = sys.argv[1]
design = json.load(open(os.path.join(project, "design.json")))
if design["top"] != "mfmv_top":
    sys.exit("top is %s, not mfmv_top" % design["top"])
files = [os.path.join(project, name) for name in design["files"]]
for replacement in sys.argv[2:]:
    names = [os.path.basename(name) for name in files]
    base = os.path.basename(replacement)
    if base not in names:
        sys.exit("replacement %s matches no RTL file" % replacement)
    files[names.index(base)] = os.path.abspath(replacement)
for name in files:
    if not os.path.isfile(name):
        sys.exit("missing %s" % name)
print(" ".join(files))
EOF
) || fail "RTL list: $sources"

for file in "$checks_dir/four_state_tb.sv" "$checks_dir/macro_models.v"; do
  [ -f "$file" ] || fail "missing $file"
done

start=$(date +%s)

# ----------------------------------------------------------------------
# SystemVerilog to plain Verilog
# ----------------------------------------------------------------------

# Icarus cannot elaborate the RTL itself. Yosys keeps the registers
# without an initial value; pmuxtree and bwmuxmap turn the cells that
# write_verilog would print as case statements or leave as cells into
# muxes, so that an unknown select gives X rather than the default arm.
timeout 120 yosys -q -l "$work_dir/convert.log" -p "
  read_verilog -lib $checks_dir/macro_models.v
  read_slang --top mfmv_top $sources
  hierarchy -top mfmv_top
  proc
  pmuxtree
  bwmuxmap
  opt_clean -purge
  write_verilog -noattr $work_dir/mfmv_top_plain.v
" > /dev/null 2>&1 || fail "yosys conversion, see $work_dir/convert.log"
sed -i '1i // Written by checks/four_state.sh with yosys' "$work_dir/mfmv_top_plain.v"

if grep -qE '^\s*reg\b[^;]*=' "$work_dir/mfmv_top_plain.v"; then
  fail "converted netlist gives a register an initial value"
fi

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

timeout 120 iverilog -o "$work_dir/four_state.vvp" -s four_state_tb \
  "$checks_dir/four_state_tb.sv" "$checks_dir/macro_models.v" \
  "$work_dir/mfmv_top_plain.v" > "$work_dir/compile.log" 2>&1 \
  || fail "iverilog compile, see $work_dir/compile.log"

timeout 120 vvp -n "$work_dir/four_state.vvp" > "$work_dir/simulate.log" 2>&1
status=$?
grep '^  ' "$work_dir/simulate.log"
[ $status -eq 0 ] || fail "vvp exit status $status, see $work_dir/simulate.log"

seconds=$(( $(date +%s) - start ))
start_line=$(grep '^start ' "$work_dir/simulate.log") || fail "no start line in $work_dir/simulate.log"
result_line=$(grep '^result ' "$work_dir/simulate.log") || fail "no result line in $work_dir/simulate.log"
read -r _ unknown_at_start _ controls _ <<< "$start_line"
read -r _ unknown _ _ _ _ _ _ _ reset_cycles _ _ idle_cycles _ <<< "$result_line"
for count in "$unknown_at_start" "$controls" "$unknown" "$reset_cycles" "$idle_cycles"; do
  [[ $count =~ ^[0-9]+$ ]] || fail "unreadable summary in $work_dir/simulate.log"
done

if [ "$unknown_at_start" -eq 0 ]; then
  fail "no control output was X before reset, so registers did not start unknown ($seconds s)"
fi
if [ "$unknown" -ne 0 ]; then
  fail "$unknown of $controls control outputs X or Z after reset ($reset_cycles reset cycles, $idle_cycles idle, $seconds s)"
fi
echo "four_state: PASS $controls control outputs known in every one of $idle_cycles idle cycles after $reset_cycles reset cycles ($unknown_at_start X before reset, $seconds s)"
