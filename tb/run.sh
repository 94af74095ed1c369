#!/bin/sh
# Builds the testbench with Verilator and runs its twelve tests from the project root
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BENCH_OUT:-build/bench/obj}

# Each build starts in an empty folder: a build that was stopped leaves
# precompiled headers that the next one finds invalid (cc1plus stopped on
# Vswz_tb__pch.h.slow in run r33's check-latency)
rm -rf "$out"
mkdir -p "$out"

# The clock gate wrapper instantiates a kit cell, simulated from the kit's own model
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
rtl="rtl/macros/*.v rtl/common/*.v rtl/slice/*.v rtl/top/*.v $cells"
bench="model/swz_model_pkg.sv tb/swz_tb.sv"

# Split output and light optimisation keep the C++ build to a minute or two
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --output-split 4000 --output-split-cfuncs 200 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --top-module swz_tb -Mdir "$out" -o swz_tb $rtl $bench > "$out/build.log" 2>&1 || {
    tail -n 40 "$out/build.log"
    exit 1
}

tests=${*:-"workload random_lanes latency reset_sclk reset_hclk reset_both invalidate faults rebind miptail races random"}
failed=0
for test in $tests; do
    log="$out/$test.log"
    start=$(date +%s.%N)
    "$out/swz_tb" +test="$test" +period_ns=1.0 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v "^- " "$log" | tail -n 1)
    printf '%-14s %6.2f s  %s\n' "$test" "$seconds" "$verdict"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        grep 'BENCH FAIL' "$log" | head -n 1 | sed 's/^/    /'
        failed=1
    fi
done
exit $failed
