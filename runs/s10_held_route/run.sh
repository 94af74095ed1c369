#!/bin/bash
# Trial s10: held-trunk detailed routing on a global-routed top, then the
# splice, the read-back and the rules check (runs/s10_trunk_held_route.rst).
# Usage, from the project root: bash runs/s10_held_route/run.sh TOP_BUILD OUT SLICE_BUILD
# Iterations of the router: HELD_ITER (16 in the trial).
set -euo pipefail
src=$1
out=$2
mkdir -p "$out"
here=runs/s10_held_route
export DESIGN=swz_top BUILD_DIR=$out FLOW_DIR=flow THREADS=${THREADS:-8} SLICE_DIR=$3 HELD_ITER=${HELD_ITER:-16}
export HELD_INPUT_DEF=$src/10_grt.def HELD_TRUNK_DRC=$src/reports/10_drc_trunk.rpt \
    HELD_COUNTS=$out/counts.txt HELD_LIST=$out/held.txt HELD_DRC_REPORT=$out/held_drc.rpt \
    HELD_OUTPUT_DEF=$out/held.def HELD_SPLICE_LIST=$out/splice.txt \
    HELD_SPLICED_DEF=$out/spliced.def HELD_SPLICED_DB=$out/spliced.odb HELD_CHECK_REPORT=$out/check.rpt
openroad -no_init -no_splash -threads "$THREADS" -exit $here/held_route.tcl > "$out/route.log" 2>&1
# The flow's splice compares each net's first DEF line, which ends in ';'
# for a net without routing in the global-routed DEF, so the trial's copy
# compares it without the ';'
sed 's/if old\[0\] != new\[0\]:/if old[0].rstrip(" ;") != new[0].rstrip(" ;"):/' flow/scripts/trunk_splice.py > "$out/splice.py"
python3 "$out/splice.py" "$src/10_grt.def" "$out/held.def" "$out/splice.txt" "$out/spliced.def"
openroad -no_init -no_splash -threads "$THREADS" -exit $here/held_check.tcl > "$out/check.log" 2>&1
DESIGN=swz_top FLOW_DIR=flow CHECK_DB=$out/spliced.odb \
    openroad -no_init -no_splash -threads "$THREADS" -exit flow/scripts/check_rules.tcl > "$out/rules.txt" 2>&1 || true
