#!/bin/bash
# Top slew ECO on the routed database (stage 12_slew)
set -euo pipefail

# 12_eco and this stage both write final.odb. This stage works on a copy of
# 12_eco's, taken again whenever 12_eco's stamp changes, so that a second run
# of this stage starts from 12_eco's database and not from its own output.
snapshot=$BUILD_DIR/12_eco_final.odb
key=$BUILD_DIR/12_eco_final.sha256
own=$BUILD_DIR/12_slew_final.sha256
if [ ! -f "$snapshot" ] || ! cmp -s "$BUILD_DIR/stamps/12_eco.sha256" "$key"; then
    if [ -f "$own" ] && [ "$(sha256sum < "$BUILD_DIR/final.odb" | cut -d' ' -f1)" = "$(cat "$own")" ]; then
        echo "top_slew.sh: final.odb is this stage's own output, not 12_eco's; run 12_eco again" >&2
        exit 1
    fi
    cp "$BUILD_DIR/final.odb" "$snapshot.part"
    mv "$snapshot.part" "$snapshot"
    cp "$BUILD_DIR/stamps/12_eco.sha256" "$key"
fi
rm -f "$BUILD_DIR/12_slew.odb" "$BUILD_DIR/reports/12_slew.txt" "$own"

# Extraction as signoff does it
EXTRACT_DB=$snapshot EXTRACT_SPEF=$BUILD_DIR/12_slew_before.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"

# Edit and route, again in a new session after a stop on DRT-1231
access=$BUILD_DIR/12_slew_access_nets.txt
rm -f "$access"
attempt=0
while true; do
    count=0
    [ -f "$access" ] && count=$(wc -l < "$access")
    if SLEW_PASS=edit SLEW_INPUT=$snapshot SLEW_SPEF=$BUILD_DIR/12_slew_before.spef SLEW_ACCESS_NETS=$access \
        SLEW_CLEAR_NETS="$(cat "$access" 2>/dev/null || true)" \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_slew.tcl"; then
        break
    fi
    attempt=$((attempt + 1))
    if [ ! -f "$access" ] || [ "$(wc -l < "$access")" -le "$count" ] || [ "$attempt" -gt 4 ]; then
        echo "top_slew.sh: edit pass failed (attempt $attempt)" >&2
        exit 1
    fi
    echo "top_slew.sh: routing stopped on DRT-1231, again in a new session (attempt $attempt)"
done

# Slew on the routed result
EXTRACT_DB=$BUILD_DIR/12_slew.odb EXTRACT_SPEF=$BUILD_DIR/12_slew_after.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/extract.tcl"
SLEW_PASS=report SLEW_INPUT=$BUILD_DIR/12_slew.odb SLEW_SPEF=$BUILD_DIR/12_slew_after.spef \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/top_slew.tcl"
sha256sum < "$BUILD_DIR/final.odb" | cut -d' ' -f1 > "$own"
