#!/bin/bash
# Routed top timing
set -euo pipefail

rm -f "$BUILD_DIR/reports/12_sta.txt"

# Extraction as signoff does it
EXTRACT_DB=$BUILD_DIR/final.odb EXTRACT_SPEF=$BUILD_DIR/$DESIGN.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"

# One session per mode and corner
lines=("routed top, $DESIGN.spef extracted as signoff extracts it, one corner and mode per session")
for mode in func shift; do
    sdc=$SDC_FILE
    if [ "$mode" = shift ]; then
        sdc=$SHIFT_SDC_FILE
    fi
    for corner in SS TT FF; do
        rm -f "$BUILD_DIR/reports/12_sta.${mode}_${corner,,}.txt"
        STA_MODE=$mode STA_CORNER=$corner SDC_FILE=$sdc \
            openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_sta.tcl"
        lines+=("$(cat "$BUILD_DIR/reports/12_sta.${mode}_${corner,,}.txt")")
    done
done
printf '%s\n' "${lines[@]}" > "$BUILD_DIR/reports/12_sta.txt"
