#!/bin/bash
# Top timing ECO: extraction of the routed database, hold repair in the
# shift mode, then setup, slew and hold repair in the functional mode,
# rerouting and fill (flow/scripts/top_eco.tcl)
set -euo pipefail

rm -f "$BUILD_DIR"/12_eco_hold_*.odb "$BUILD_DIR"/reports/12_eco_hold_*.txt "$BUILD_DIR/12_eco_cells.txt"
EXTRACT_DB=$BUILD_DIR/11_drt.odb EXTRACT_SPEF=$BUILD_DIR/12_eco_before.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"

ECO_PASS=hold ECO_MODE=shift ECO_INPUT=11_drt ECO_OUTPUT=12_eco_hold_shift SDC_FILE=$SHIFT_SDC_FILE \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
ECO_PASS=func ECO_MODE=func ECO_INPUT=12_eco_hold_shift \
    bash "$FLOW_DIR/scripts/openroad_stage.sh" "$FLOW_DIR/scripts/top_eco.tcl" final
