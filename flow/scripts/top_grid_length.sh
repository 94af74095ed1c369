#!/bin/bash
# The top's floorplan and grid on the slice's views in SLICE_DIR, streamed
# without the slices' layout, and the feature length check on the grid
# Usage: top_grid_length.sh OUT_DIR, with SLICE_DIR, SYNTH_NETLIST and THREADS set
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out"
cp "$SYNTH_NETLIST" "$out/1_synth.v"
export DESIGN=swz_top BUILD_DIR=$out FLOW_DIR=${FLOW_DIR:-flow} SDC_FILE=flow/sdc/swz_top_func.sdc \
    BLOCK_LEFS=$SLICE_DIR/swz_slice.lef

# Floorplan, grid and GDS
bash flow/scripts/openroad_stage.sh flow/scripts/top_floorplan.tcl 2_floorplan > "$out/2_floorplan.log" 2>&1 || {
    tail -n 20 "$out/2_floorplan.log"; exit 1; }
bash flow/scripts/openroad_stage.sh flow/scripts/top_pdn.tcl 3_pdn > "$out/3_pdn.log" 2>&1 || {
    tail -n 20 "$out/3_pdn.log"; exit 1; }
cat "$out/reports/3_pdn.txt"
cp "$out/3_pdn.def" "$out/final.def"
bash flow/scripts/stream_gds.sh 'fake.*|swz_slice' > "$out/gds.log" 2>&1 || {
    tail -n 20 "$out/gds.log"; exit 1; }

# Feature length
klayout -zz -r flow/scripts/check_feature_length.py -rd gds="$out/final.gds" -rd required="M8 M9" \
    -rd report="$out/reports/feature_length.txt"
