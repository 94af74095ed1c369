#!/bin/bash
# Trial s11 (runs/s11_trunk_drops.rst): runs the fresh-session route pass; SCRIPT is lines 1-360 of the trial's
# flow/scripts/top_eco.tcl followed by eco_route_fresh_tail.tcl; paths are those of the trial
# Usage: run_fresh.sh SCRIPT LOG [VAR=VALUE...]
set -euo pipefail
script=$1; log=$2; shift 2
export FLOW_HOME=/opt/orfs/flow
slice=/var/cache/melilla-s11eco/swz_slice
export DESIGN=swz_top BUILD_DIR=/var/cache/melilla-s11eco/swz_top FLOW_DIR=/work/s11eco/flow THREADS=7 \
    SDC_FILE=/work/s11eco/flow/sdc/swz_top_func.sdc SHIFT_SDC_FILE=/work/s11eco/flow/sdc/swz_top_shift.sdc \
    SLICE_DIR=$slice BLOCK_LEFS=$slice/swz_slice.lef \
    ECO_PASS=route ECO_ROUND=2 ECO_LAST=1 ECO_SPEF=12_eco_round_2.spef ECO_CELLS=12_eco_cells_2.txt \
    ECO_INPUT=12_eco_setup_2 ECO_OUTPUT=12_eco_routed
for setting in "$@"; do export "$setting"; done
cd /work/s11eco
start=$(date +%s)
taskset -c 8-14 openroad -no_init -no_splash -threads 7 -exit "$script" > "$log" 2>&1 || echo "exit $?" >> "$log"
echo "wall $(( $(date +%s) - start )) s" >> "$log"
