#!/bin/bash
# One OpenROAD stage script, then a picture of its checkpoint
# Usage: openroad_stage.sh SCRIPT CHECKPOINT
set -euo pipefail

script=$1
checkpoint=$2
openroad -no_init -no_splash -threads "$THREADS" -exit "$script"

# Checkpoint picture
platform=$FLOW_HOME/platforms/asap7/lef
lefs="$platform/asap7_tech_1x_201209.lef"
for lef in "$platform"/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
           "$platform"/fakeram_256x64.lef "$platform"/fakeram_32x46.lef \
           "$platform"/fakeregfile_64x64.lef ${BLOCK_LEFS:-}; do
    lefs="$lefs $(realpath "$lef")"
done
# KLayout finds LEF files from the DEF's folder, so every path is absolute.
klayout -zz -r "$FLOW_DIR/scripts/layout_image.py" \
    -rd def="$BUILD_DIR/$checkpoint.def" -rd lefs="$lefs" \
    -rd png="$BUILD_DIR/reports/$checkpoint.png"
