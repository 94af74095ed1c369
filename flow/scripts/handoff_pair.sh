#!/bin/bash
# Hand-off view pair of one level in one mode and corner
# Usage: handoff_pair.sh (with the hand-off timing stage's environment)
set -euo pipefail

suffix=$(echo "$HANDOFF_CORNER" | tr 'A-Z' 'a-z')
base=$HANDOFF_DIR/${DESIGN}_${HANDOFF_MODE}_$suffix
for arrival in min max; do
    HANDOFF_ARRIVAL=$arrival openroad -no_init -no_splash -threads "$THREADS" -exit \
        "$FLOW_DIR/scripts/handoff_timing.tcl"
done

# The half on the corner's side must equal the corner's view
case $suffix in
    ff) half=early ;;
    *) half=late ;;
esac
bash "$FLOW_DIR/scripts/handoff_pair_compare.sh" "$base.lib" "${base}_$half.lib"
