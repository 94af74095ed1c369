#!/bin/bash
# Trial s10 (runs/s10_boundary_pair.rst): one boundary-check session of run r23 by hand; VIEW_BLOCK_LIBERTY_MIN selects the pair (see view_design.diff)
# run.sh SESSION CORNER SIDE TAG [VIEW_LIB] [VIEW_MIN_LIB]
W=/var/cache/melilla-s10/f1
R=/var/cache/melilla-r23
session=$1; corner=$2; side=$3; tag=$4; lib=${5:-$R/swz_slice/swz_slice_$(echo $corner | tr A-Z a-z).lib}
export FLOW_HOME=/opt/orfs/flow BLOCK_CLOCK_PIN=sclk PROBE_DIR=$W PROBE_SIDE=$side PROBE_TAG=$tag BOUNDARY_SESSION=$session
B="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7"
cd /work/r23
if [ $session = flat ]; then
  export FLAT_DESIGN=swz_top FLAT_NETLISTS="$R/signoff/swz_slice/layout/final.v $R/signoff/swz_top/layout/final.v" \
    FLAT_BLOCKS="$B" FLAT_CLOCK=sclk FLAT_LIBERTY_DIR=$W/liberty FLAT_CORNER=$corner FLAT_MODE=func \
    FLAT_SDC=/work/r23/flow/sdc/swz_top_func.sdc FLAT_PARASITICS=$W/parasitics/$corner
else
  export VIEW_DESIGN=swz_top VIEW_NETLIST=$R/signoff/swz_top/layout/final.v VIEW_BLOCKS="$B" VIEW_LIBERTY_DIR=$W/liberty \
    VIEW_CORNER=$corner VIEW_MODE=func VIEW_SDC=/work/r23/flow/sdc/swz_top_func.sdc VIEW_BLOCK_LIBERTY="$lib" \
    VIEW_PARASITICS=$R/signoff/swz_top/parasitics/$corner.spef
fi
script=${SCRIPT:-$W/probe.tcl}
taskset -c 8-14 sta -no_splash -threads ${THREADS:-4} -exit $script 2>&1 | grep -v '^Warning 1212' > $W/logs/${tag}_${session}${LOGSUFFIX}.log
echo "rc ${PIPESTATUS[0]} $tag $session"
