#!/bin/bash
# Top timing ECO
set -euo pipefail

rm -f "$BUILD_DIR"/12_eco_access_nets_*.txt "$BUILD_DIR"/12_eco_clock_far_*.txt "$BUILD_DIR"/12_eco_clock_bypass_*.txt "$BUILD_DIR"/12_eco_*.odb "$BUILD_DIR"/12_eco_*.spef "$BUILD_DIR"/12_eco_cells_*.txt \
    "$BUILD_DIR"/reports/12_eco_round_*.txt "$BUILD_DIR"/reports/12_eco_before_*.clock.txt

# Route pass, run again in a new session after a stop on DRT-1231
route_pass() {
    local access=$BUILD_DIR/12_eco_access_nets_$ECO_ROUND.txt
    rm -f "$access"
    local attempt=0
    while true; do
        local count=0
        [ -f "$access" ] && count=$(wc -l < "$access")
        local clear_all=0
        [ "$attempt" -gt 0 ] && clear_all=1
        if ECO_PASS=route ECO_ACCESS_NETS=$access ECO_CLEAR_NETS="$(cat "$access" 2>/dev/null || true)" \
            ECO_CLEAR_ALL=$clear_all "$@"; then
            return 0
        fi
        attempt=$((attempt + 1))
        if [ ! -f "$access" ] || [ "$(wc -l < "$access")" -le "$count" ] || [ "$attempt" -gt 4 ]; then
            echo "ECO round $ECO_ROUND: route pass failed (attempt $attempt)" >&2
            return 1
        fi
        echo "ECO round $ECO_ROUND: route pass stopped on DRT-1231, again in a new session (attempt $attempt)"
    done
}

# Two ECO rounds
input=11_drt
for round in 1 2; do
    last=$((round == 2 ? 1 : 0))
    spef=12_eco_round_$round.spef
    EXTRACT_DB=$BUILD_DIR/$input.odb EXTRACT_SPEF=$BUILD_DIR/$spef \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"
    export ECO_ROUND=$round ECO_LAST=$last ECO_SPEF=$spef ECO_CELLS=12_eco_cells_$round.txt
    ECO_PASS=func ECO_INPUT=$input ECO_OUTPUT=12_eco_func_$round \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
    ECO_PASS=hold ECO_INPUT=12_eco_func_$round ECO_OUTPUT=12_eco_shift_$round SDC_FILE=$SHIFT_SDC_FILE \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
    ECO_PASS=setup ECO_STEP=fix ECO_INPUT=12_eco_shift_$round ECO_OUTPUT=12_eco_fix_$round \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
    ECO_PASS=setup ECO_STEP=check ECO_INPUT=12_eco_fix_$round ECO_OUTPUT=12_eco_setup_$round \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
    if [ "$last" = 1 ]; then
        ECO_INPUT=12_eco_setup_$round ECO_OUTPUT=12_eco_routed \
            route_pass bash "$FLOW_DIR/scripts/openroad_stage.sh" "$FLOW_DIR/scripts/top_eco.tcl" final
    else
        ECO_INPUT=12_eco_setup_$round ECO_OUTPUT=12_eco_routed_$round \
            route_pass openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_eco.tcl"
        input=12_eco_routed_$round
    fi
done

# Trunk repair
bash "$FLOW_DIR/scripts/trunk_repair.sh" final "$BUILD_DIR/reports/12_trunk.txt" 12_eco_routed

# Shift pass figures
grep -h '^shift' "$BUILD_DIR"/reports/12_eco_round_*.txt > "$BUILD_DIR/reports/12_eco_hold_shift.txt"
