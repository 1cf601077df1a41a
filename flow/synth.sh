#!/usr/bin/env bash
# ----------------------------------------------------------------------
# synth.sh  ORFS synthesis of one level into its build folder
# ----------------------------------------------------------------------

# Usage: synth.sh CONFIG BUILD_DIR NUM_CORES

set -euo pipefail

config=$(realpath "$1")
build=$(realpath -m "$2")
cores=$3
work=$build/orfs

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# Clock gates stay usable for the RTL's ICG instances, and DFFHQx4,
# which has no scan twin, is barred.
rm -rf "$work"
make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$cores" \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*' \
  synth

results=$(echo "$work"/results/asap7/*/base)
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$work"/reports/asap7/*/base/synth_stat.txt "$build/1_synth_stat.txt"
echo "synth: $(grep -m1 'Chip area for top module' "$build/1_synth_stat.txt" | sed 's/^ *//')"
