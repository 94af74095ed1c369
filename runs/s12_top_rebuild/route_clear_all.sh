#!/bin/bash
# Session s12 (runs/s12_top_rebuild.rst): the ECO's round 1 route pass on a copy of
# r26's preview 12_eco_setup_1.odb, in a new session that clears every signal net's
# wires (ECO_CLEAR_ALL=1, flow/scripts/top_eco.tcl at 599c9b5); paths are those of the session
cd /work/s12b && export DESIGN=swz_top BUILD_DIR=/var/cache/melilla-s12eco/swz_top FLOW_DIR=/work/s12b/flow THREADS=8 \
    SDC_FILE=/work/s12b/flow/sdc/swz_top_func.sdc SHIFT_SDC_FILE=/work/s12b/flow/sdc/swz_top_shift.sdc \
    SLICE_DIR=/var/cache/melilla-s12/swz_slice BLOCK_LEFS=/var/cache/melilla-s12/swz_slice/swz_slice.lef \
    ECO_PASS=route ECO_ROUND=1 ECO_LAST=0 ECO_CELLS=12_eco_cells_1.txt ECO_INPUT=12_eco_setup_1 ECO_OUTPUT=12_eco_routed_1 \
    ECO_ACCESS_NETS=/var/cache/melilla-s12eco/swz_top/access.txt ECO_CLEAR_ALL=1 ECO_CLEAR_NETS=""
taskset -c 7-14 openroad -no_init -no_splash -threads 8 -exit flow/scripts/top_eco.tcl
