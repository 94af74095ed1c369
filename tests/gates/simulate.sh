#!/bin/bash
# Gate-level simulation of the slice alone or of the top with its slices
# Usage: simulate.sh shift|reset slice|top OUTPUT_DIR SLICE_NETLIST [TOP_NETLIST]
# The shift check also compares each chain's measured length with the stitch
# reports in GATES_SLICE_CHAINS (and GATES_TOP_CHAINS for the top).
set -euo pipefail

check=$1
level=$2
out=$3
slice_netlist=$4
top_netlist=${5:-}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
threads=${THREADS:-4}

netlists=("$slice_netlist")
defines=()
if [ "$level" = top ]; then
    netlists+=("$top_netlist")
    defines+=(-DGATES_TOP)
fi
for netlist in "${netlists[@]}"; do
    test -s "$netlist" || { echo "FAIL: netlist $netlist is missing"; exit 1; }
done

mkdir -p "$out"
sources=("$out/cells.v" "$repo"/rtl/macros/*.v "${netlists[@]}")

case $check in
shift)
    # Two-state simulation in Verilator, with our own flop and clock-gate
    # models
    sh "$here/cells.sh" "$out/cells.v" two-state
    rm -rf "$out/obj"
    verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$out/obj" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
        "${defines[@]}" -I"$here" "$here/verilator.vlt" "${sources[@]}" "$here/scan_shift_tb.sv" \
        > "$out/build.log" 2>&1 || { echo "FAIL: Verilator build, see $out/build.log"; exit 1; }
    "$out/obj/Vscan_shift_tb" > "$out/simulation.log" 2>&1 || true
    ;;
reset)
    # Four-state simulation in Icarus with the kit's models. Their timing
    # blocks use ifnone on edge paths, which Icarus reports and ignores.
    sh "$here/cells.sh" "$out/cells.v" four-state
    iverilog -g2012 -s reset_tb -o "$out/reset.vvp" "${defines[@]}" -I"$here" \
        "${sources[@]}" "$here/reset_tb.sv" > "$out/build.log" 2>&1 \
        || { echo "FAIL: Icarus build, see $out/build.log"; exit 1; }
    vvp -n "$out/reset.vvp" > "$out/simulation.log" 2>&1 || true
    ;;
*)
    echo "FAIL: unknown check $check"
    exit 1
    ;;
esac
cat "$out/simulation.log"

# The testbench must have finished with its own verdict
verdict=$(grep -E '^(PASS|FAIL):' "$out/simulation.log" | tail -1 || true)
if [ -z "$verdict" ]; then
    echo "FAIL: the simulation ended without a verdict, see $out/simulation.log"
    exit 1
fi
case $verdict in
PASS:*) ;;
*) exit 1 ;;
esac
if [ "$check" = reset ]; then
    exit 0
fi

# Measured chain lengths against the stitch reports. At the top, chains 0
# to 31 are the slices' own (bit 4i + k is chain k of slice i), and 32 to
# 39 the top's.
reports=("${GATES_SLICE_CHAINS:-}")
if [ "$level" = top ]; then
    reports+=("${GATES_TOP_CHAINS:-}")
fi
for report in "${reports[@]}"; do
    test -s "$report" || { echo "FAIL: stitch report '$report' is missing"; exit 1; }
done
planned() {
    sed -n 's/^chain .* from scan_in\[\([0-9]*\)\] to scan_out\[\([0-9]*\)\], \([0-9]*\) flops.*/\1 \2 \3/p' "$1"
}
if [ "$level" = top ]; then
    planned "$GATES_SLICE_CHAINS" | while read -r input output length; do
        for slice in 0 1 2 3 4 5 6 7; do
            echo "$((4 * slice + input)) $((4 * slice + output)) $length"
        done
    done > "$out/planned.txt"
    planned "$GATES_TOP_CHAINS" >> "$out/planned.txt"
else
    planned "$GATES_SLICE_CHAINS" > "$out/planned.txt"
fi

chains=$(grep -c '^chain [0-9]*: length' "$out/simulation.log")
errors=0
while read -r input output length; do
    if [ "$input" != "$output" ]; then
        echo "FAIL: planned chain from scan_in[$input] ends at scan_out[$output]"
        errors=$((errors + 1))
        continue
    fi
    measured=$(sed -n "s/^chain $input: length \([0-9]*\)$/\1/p" "$out/simulation.log")
    if [ "$measured" != "$length" ]; then
        echo "FAIL: chain $input measured ${measured:-no} length, stitch report $length flops"
        errors=$((errors + 1))
    fi
done < "$out/planned.txt"
if [ "$(wc -l < "$out/planned.txt")" -ne "$chains" ]; then
    echo "FAIL: $chains chains simulated, $(wc -l < "$out/planned.txt") in the stitch reports"
    errors=$((errors + 1))
fi
if [ "$errors" -ne 0 ]; then
    exit 1
fi
echo "PASS: $chains chain lengths match the stitch reports"
