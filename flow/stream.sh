#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stream.sh  GDS of a level from its final DEF
# ----------------------------------------------------------------------

# Runs under flow/stage.mk; the flow's own KLayout utilities merge the
# cells' GDS into the routed DEF. The technology file lists the LEFs
# relative to the DEF's folder, so it is generated there.

set -euo pipefail

build=$BUILD_DIR

# The kit's SRAM stand-ins have no layout of their own: their cells stay
# empty in the GDS, as LEF abstracts
export GDS_ALLOW_EMPTY="${GDS_ALLOW_EMPTY:-fakeram.*}"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KLAYOUT_TECH_FILE" \
  --output "$build/klayout.lyt" \
  --lef-files "$TECH_LEF" $SC_LEF $ADDITIONAL_LEFS \
  --reference-dir "$build" \
  --map-files $(ls "$PLATFORM_DIR"/*map 2>/dev/null || true)

klayout -zz \
  -rd design_name="$DESIGN_NAME" \
  -rd in_def="$build/12_final.def" \
  -rd in_files="$GDS_FILES ${ADDITIONAL_GDS:-}" \
  -rd seal_file="" \
  -rd out_file="$build/12_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="${GDS_LAYER_MAP:-}" \
  -r "$FLOW_HOME/util/def2stream.py"
