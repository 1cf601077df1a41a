#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_stage.sh  Run a flow stage unless its inputs are unchanged
# ----------------------------------------------------------------------

# Usage: run_stage.sh OUTPUT INPUT... -- COMMAND...
# The stage is skipped when OUTPUT exists and the content hash of its
# inputs and command equals the one recorded by its last good run.

set -euo pipefail

output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

stamp=$output.inputs
log=${output%.*}.log
mkdir -p "$(dirname "$output")"

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage $(basename "$output"): missing input $input" >&2
    exit 1
  fi
done

key=$( { sha256sum "${inputs[@]}"; printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage $(basename "$output"): inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
echo "stage $(basename "$output"): running, log $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "stage $(basename "$output"): FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  tail -n 40 "$log" >&2
  echo "stage $(basename "$output"): FAILED, no output" >&2
  exit 1
fi

seconds=$(( $(date +%s) - start ))
echo "$key" > "$stamp"
printf '%-16s %6d s\n' "$(basename "$output")" "$seconds" >> "$(dirname "$output")/timings.txt"
grep -h '^\(floorplan\|taps\|pdn\|scan\|place\|check\|synth\): ' "$log" || true
echo "stage $(basename "$output"): done in $seconds s"
