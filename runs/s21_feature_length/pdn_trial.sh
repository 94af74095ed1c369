#!/bin/bash
# Trial s21: the top's floorplan and grid stages on a slice's early views,
# streamed to GDS without the slices' layout, and the feature length check
# Usage: pdn_trial.sh SLICE_DIR SYNTH_DIR OUT_DIR, from the project's root,
# with SLICE_DIR holding make slice-abstract-early's views and SYNTH_DIR the
# top's 1_synth.v
set -eu
slice_dir=$(realpath "$1")
synth_dir=$(realpath "$2")
out=$3
mkdir -p "$out"
out=$(realpath "$out")
cp "$synth_dir/1_synth.v" "$out/"
export DESIGN=swz_top BUILD_DIR=$out FLOW_DIR=flow THREADS=4 SDC_FILE=flow/sdc/swz_top_func.sdc \
    SLICE_DIR=$slice_dir BLOCK_LEFS=$slice_dir/swz_slice.lef

# Floorplan, grid and GDS
[ -f "$out/2_floorplan.odb" ] || bash flow/scripts/openroad_stage.sh flow/scripts/top_floorplan.tcl 2_floorplan \
    > "$out/2_floorplan.log" 2>&1
bash flow/scripts/openroad_stage.sh flow/scripts/top_pdn.tcl 3_pdn > "$out/3_pdn.log" 2>&1
cp "$out/3_pdn.def" "$out/final.def"
bash flow/scripts/stream_gds.sh 'fake.*|swz_slice' > "$out/gds.log" 2>&1

# Feature length
klayout -zz -r flow/scripts/check_feature_length.py -rd gds="$out/final.gds" -rd required="M8 M9" \
    -rd places=40 > "$out/length.txt" 2>&1 || true
tail -n 3 "$out/length.txt"
