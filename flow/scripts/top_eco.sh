#!/bin/bash
# Top timing ECO: extraction of the routed database, hold repair in the
# shift mode at SS and FF and in the functional mode at FF, then setup
# repair at SS, rerouting and fill (flow/scripts/top_eco.tcl)
set -euo pipefail

rm -f "$BUILD_DIR"/12_eco_hold_*.odb "$BUILD_DIR/12_eco_cells.txt"
EXTRACT_DB=$BUILD_DIR/11_drt.odb EXTRACT_SPEF=$BUILD_DIR/12_eco_before.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"

input=11_drt
for step in "shift SS $SHIFT_SDC_FILE" "shift FF $SHIFT_SDC_FILE" "func FF $SDC_FILE"; do
    read -r mode corner sdc <<< "$step"
    output=12_eco_hold_${mode}_${corner,,}
    ECO_PASS=hold ECO_MODE=$mode ECO_CORNER=$corner ECO_INPUT=$input ECO_OUTPUT=$output SDC_FILE=$sdc \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
    input=$output
done

ECO_PASS=func ECO_MODE=func ECO_CORNER=SS ECO_INPUT=$input \
    bash "$FLOW_DIR/scripts/openroad_stage.sh" "$FLOW_DIR/scripts/top_eco.tcl" final
