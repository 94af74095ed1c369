#!/bin/bash
# Slice timing ECO
set -euo pipefail

# Extraction, then the ECO
EXTRACT_DB=$BUILD_DIR/11_drt.odb EXTRACT_SPEF=$BUILD_DIR/12_eco_before.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"
bash "$FLOW_DIR/scripts/openroad_stage.sh" "$FLOW_DIR/scripts/eco.tcl" final

# Trunk repair and extraction
bash "$FLOW_DIR/scripts/trunk_repair.sh" final "$BUILD_DIR/reports/12_trunk.txt" final
if grep -q 'nets spliced' "$BUILD_DIR/reports/12_trunk.txt"; then
    EXTRACT_DB=$BUILD_DIR/final.odb EXTRACT_SPEF=$BUILD_DIR/final.spef \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"
fi
