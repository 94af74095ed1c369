#!/bin/sh
# Smoke testbench of swz_slice under Verilator, at 12 and at 4 miss slots
set -e
cd "$(dirname "$0")/../.."

failed=0
for slots in 12 4; do
    out=build/slice_rtl/bench_$slots
    mkdir -p "$out"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module swz_slice_tb -GMISS_SLOTS=$slots -Mdir "$out" \
        rtl/macros/*.v rtl/common/*.v rtl/slice/*.v \
        tests/slice/ICGx1_ASAP7_75t_R.v tests/slice/swz_slice_tb.sv > "$out/build.log" 2>&1 || {
        tail -n 40 "$out/build.log"
        exit 1
    }

    # The bench ends with $finish either way, so its verdict is read from the log
    "$out/Vswz_slice_tb" > "$out/run.log" 2>&1 || true
    verdict=$(grep -v "^- " "$out/run.log" | tail -n 1)
    echo "MISS_SLOTS $slots: $verdict"
    if [ "$verdict" != "BENCH PASS" ]; then
        grep -v "^- " "$out/run.log" | tail -n 6 | sed 's/^/    /'
        failed=1
    fi
done
exit $failed
