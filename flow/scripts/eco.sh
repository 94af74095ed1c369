#!/bin/bash
# Timing ECO: extraction of the routed database, then the repair session
set -euo pipefail

EXTRACT_DB=$BUILD_DIR/11_drt.odb EXTRACT_SPEF=$BUILD_DIR/12_eco_before.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"
bash "$FLOW_DIR/scripts/openroad_stage.sh" "$FLOW_DIR/scripts/eco.tcl" final
