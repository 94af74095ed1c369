#!/bin/bash
# Session s12 (runs/s12_top_rebuild.rst): finishes run r26's preview top (build s12) from
# the round 1 route pass of route_clear_all.sh: round 2 of flow/scripts/top_eco.sh, the
# trunk repair, GDS and the flow's final timing, with the scripts of 599c9b5 run by hand
# (make would rebuild from the clock tree stage, whose script changed); paths are those of the session
set -euo pipefail
cd /work/s12
export DESIGN=swz_top BUILD_DIR=/var/cache/melilla-s12/swz_top FLOW_DIR=/work/s12/flow THREADS=8 \
    SDC_FILE=/work/s12/flow/sdc/swz_top_func.sdc SHIFT_SDC_FILE=/work/s12/flow/sdc/swz_top_shift.sdc \
    SLICE_DIR=/var/cache/melilla-s12/swz_slice BLOCK_LEFS=/var/cache/melilla-s12/swz_slice/swz_slice.lef
or="openroad -no_init -no_splash -threads $THREADS -exit"
cp /var/cache/melilla-s12eco/swz_top/12_eco_routed_1.odb "$BUILD_DIR/"
cat /var/cache/melilla-s12eco/swz_top/reports/12_eco_round_1.txt >> "$BUILD_DIR/reports/12_eco_round_1.txt"
round=2; spef=12_eco_round_2.spef; input=12_eco_routed_1
EXTRACT_DB=$BUILD_DIR/$input.odb EXTRACT_SPEF=$BUILD_DIR/$spef $or flow/scripts/extract.tcl
export ECO_ROUND=2 ECO_LAST=1 ECO_SPEF=$spef ECO_CELLS=12_eco_cells_2.txt
ECO_PASS=func ECO_INPUT=$input ECO_OUTPUT=12_eco_func_2 $or flow/scripts/top_eco.tcl
ECO_PASS=hold ECO_INPUT=12_eco_func_2 ECO_OUTPUT=12_eco_shift_2 SDC_FILE=$SHIFT_SDC_FILE $or flow/scripts/top_eco.tcl
ECO_PASS=setup ECO_STEP=fix ECO_INPUT=12_eco_shift_2 ECO_OUTPUT=12_eco_fix_2 $or flow/scripts/top_eco.tcl
ECO_PASS=setup ECO_STEP=check ECO_INPUT=12_eco_fix_2 ECO_OUTPUT=12_eco_setup_2 $or flow/scripts/top_eco.tcl
access=$BUILD_DIR/12_eco_access_nets_2.txt
rm -f "$access"
if ! ECO_PASS=route ECO_INPUT=12_eco_setup_2 ECO_OUTPUT=12_eco_routed ECO_ACCESS_NETS=$access ECO_CLEAR_ALL=0 \
        bash flow/scripts/openroad_stage.sh flow/scripts/top_eco.tcl final; then
    echo "round 2 route pass stopped, again with every signal net cleared"
    ECO_PASS=route ECO_INPUT=12_eco_setup_2 ECO_OUTPUT=12_eco_routed ECO_ACCESS_NETS=$access \
        ECO_CLEAR_NETS="$(cat "$access")" ECO_CLEAR_ALL=1 \
        bash flow/scripts/openroad_stage.sh flow/scripts/top_eco.tcl final
fi
bash flow/scripts/trunk_repair.sh final "$BUILD_DIR/reports/12_trunk.txt"
grep -h '^shift' "$BUILD_DIR"/reports/12_eco_round_*.txt > "$BUILD_DIR/reports/12_eco_hold_shift.txt"
BLOCK_GDS=$SLICE_DIR/final.gds bash flow/scripts/stream_gds.sh 'fake.*'
bash flow/scripts/top_sta.sh
echo "preview finished $(date)"
