#!/bin/bash
# Slice view pair
set -euo pipefail

for corner in SS TT FF; do
    for arrival in min max; do
        ABSTRACT_SOURCE=final ABSTRACT_CORNER=$corner ABSTRACT_ARRIVAL=$arrival \
            openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/abstract.tcl"
    done
done
