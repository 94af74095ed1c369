#!/bin/bash
# Top hold ECO by threshold swaps (stage 12_hold), on 12_trunk_layers.odb
set -euo pipefail

report=$BUILD_DIR/reports/12_hold.txt
swaps=$BUILD_DIR/12_hold_swaps.txt
rm -f "$BUILD_DIR/12_hold.odb" "$BUILD_DIR/12_hold.def" "$report" "$swaps"
: > "$report"
: > "$swaps"

# Extraction as signoff does it
EXTRACT_DB=$BUILD_DIR/12_trunk_layers.odb EXTRACT_SPEF=$BUILD_DIR/12_hold.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl" < /dev/null

# Func, then shift on func's result
HOLD_MODE=func SDC_FILE=$SDC_FILE HOLD_INPUT=$BUILD_DIR/12_trunk_layers.odb HOLD_SPEF=$BUILD_DIR/12_hold.spef \
    HOLD_OUTPUT=$BUILD_DIR/12_hold_func.odb HOLD_SWAPS=$swaps HOLD_REPORT=$report \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_hold_vt.tcl" < /dev/null
HOLD_MODE=shift SDC_FILE=$SHIFT_SDC_FILE HOLD_INPUT=$BUILD_DIR/12_hold_func.odb HOLD_SPEF=$BUILD_DIR/12_hold.spef \
    HOLD_OUTPUT=$BUILD_DIR/12_hold.odb.part HOLD_DEF=$BUILD_DIR/12_hold.def HOLD_SWAPS=$swaps HOLD_REPORT=$report \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_hold_vt.tcl" < /dev/null
echo "cells swapped: $(grep -c . "$swaps" || true)" >> "$report"
cat "$swaps" >> "$report"
mv "$BUILD_DIR/12_hold.odb.part" "$BUILD_DIR/12_hold.odb"
