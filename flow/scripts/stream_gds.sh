#!/bin/bash
# Final GDS of one level
# Usage: stream_gds.sh ALLOW_EMPTY (cells that may have no layout, a regular expression)
set -euo pipefail

allow_empty=$1

platform=$FLOW_HOME/platforms/asap7
lefs=$(realpath "$platform"/lef/asap7_tech_1x_201209.lef \
    "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    "$platform"/lef/fakeram_256x64.lef "$platform"/lef/fakeram_32x46.lef \
    "$platform"/lef/fakeregfile_64x64.lef ${BLOCK_LEFS:-})

# KLayout reads a technology's LEF paths from the DEF's folder unless they
# are absolute, so each one is written out in full.
tech=$BUILD_DIR/klayout.lyt
entries=""
for lef in $lefs; do
    entries="$entries<lef-files>$lef</lef-files>"
done
sed -e "s|<lef-files>.*</lef-files>|$entries|" \
    -e "s|<base-path>.*</base-path>|<base-path>$platform/KLayout</base-path>|" \
    "$platform/KLayout/asap7.lyt" > "$tech"

# GDS merge
gds=$(realpath "$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
blocks=""
if [ -n "${BLOCK_GDS:-}" ]; then
    blocks=$(realpath "$BLOCK_GDS")
fi
klayout -zz -r "$FLOW_DIR/scripts/stream_gds.py" \
    -rd tech="$tech" -rd def="$(realpath "$BUILD_DIR/final.def")" -rd design="$DESIGN" \
    -rd gds="$gds" -rd blocks="$blocks" -rd allow_empty="$allow_empty" -rd out="$BUILD_DIR/final.gds"
