#!/bin/bash
# Bad copies of the slice's hand-off views, which the read-back must reject
# Usage: handoff_cases.sh HANDOFF CASES
set -uo pipefail

handoff=$1
cases=$2
accepted=0

# A case's views are hard links to the good ones, so the file under test is
# replaced and not written through its link.
prepare() {
    rm -rf "${cases:?}/$1"
    mkdir -p "$cases/$1"
    cp -rl "$handoff/swz_slice" "$cases/$1/swz_slice"
    cp -r "$handoff/readback" "$cases/$1/readback"
}

expect_rejected() {
    local name=$1
    shift
    if "$@" > "$cases/$name.log" 2>&1; then
        echo "handoff read-back accepted $name"
        accepted=$((accepted + 1))
    else
        echo "handoff read-back rejected $name, as it must:"
        grep -E '^(FAIL|Error|ERROR)' "$cases/$name.log" | head -n 3 | sed 's/^/    /'
    fi
}

readback() {
    DESIGN=swz_slice HANDOFF_DIR=$cases/$1/swz_slice SLICE_DIR=$cases/$1/swz_slice \
        READBACK_DIR=$cases/$1/readback HANDOFF_MODE=${3:-func} HANDOFF_VIEW=$2 \
        sta -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/handoff_readback.tcl"
}

# LEF cut short
lef=lef_cut_short
prepare $lef
file=$cases/$lef/swz_slice/swz_slice.lef
rm "$file"
head -c $(($(stat -c %s "$handoff/swz_slice/swz_slice.lef") / 2)) "$handoff/swz_slice/swz_slice.lef" > "$file"
expect_rejected $lef klayout -b -r "$FLOW_DIR/scripts/handoff_layout.py" -rd design=swz_slice \
    -rd views="$cases/$lef/swz_slice" -rd block= -rd block_views= -rd report="$cases/$lef/readback/layout.txt"

# TT SPEF left out
spef=spef_left_out
prepare $spef
rm "$cases/$spef/swz_slice/swz_slice_tt.spef"
expect_rejected $spef readback $spef netlist

# The first net that the SPEF annotates goes, which leaves the file readable
net=spef_without_a_net
prepare $net
file=$cases/$net/swz_slice/swz_slice_ss.spef
rm "$file"
awk 'skip == 0 && /^\*D_NET/ { skip = 1 } skip == 1 { if (/^\*END/) skip = 2; next } { print }' \
    "$handoff/swz_slice/swz_slice_ss.spef" > "$file"
expect_rejected $net readback $net netlist

# Liberty cut short
liberty=liberty_cut_short
prepare $liberty
file=$cases/$liberty/swz_slice/swz_slice_func_ss.lib
rm "$file"
head -c $(($(stat -c %s "$handoff/swz_slice/swz_slice_func_ss.lib") / 2)) \
    "$handoff/swz_slice/swz_slice_func_ss.lib" > "$file"
expect_rejected $liberty readback $liberty liberty

# Pair halves swapped at SS
pair=pair_halves_swapped
prepare $pair
rm "$cases/$pair/swz_slice/swz_slice_func_ss_late.lib"
sed '1s/swz_slice_func_ss_early/swz_slice_func_ss_late/' "$handoff/swz_slice/swz_slice_func_ss_early.lib" \
    > "$cases/$pair/swz_slice/swz_slice_func_ss_late.lib"
expect_rejected $pair bash "$FLOW_DIR/scripts/handoff_pair_compare.sh" \
    "$cases/$pair/swz_slice/swz_slice_func_ss.lib" "$cases/$pair/swz_slice/swz_slice_func_ss_late.lib"

# Early half at SS made late
early=pair_early_half_late
prepare $early
rm "$cases/$early/swz_slice/swz_slice_func_ss_early.lib"
sed '1s/swz_slice_func_ss_late/swz_slice_func_ss_early/' "$handoff/swz_slice/swz_slice_func_ss_late.lib" \
    > "$cases/$early/swz_slice/swz_slice_func_ss_early.lib"
expect_rejected $early readback $early pair

# Shift views without their timing arcs, as run r28's were for the pins of
# gated registers. All three corners lose them, or the read of the first
# view that still has them would stop the read-back first.
arcs=shift_view_without_arcs
prepare $arcs
for corner in ss tt ff; do
    file=$cases/$arcs/swz_slice/swz_slice_shift_$corner.lib
    rm "$file"
    awk 'skip { depth += gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth <= 0) skip = 0; next }
        /^[ \t]*timing[ \t]*\([ \t]*\)[ \t]*[{]/ { skip = 1; depth = gsub(/[{]/, "{") - gsub(/[}]/, "}"); if (depth <= 0) skip = 0; next }
        { print }' "$handoff/swz_slice/swz_slice_shift_$corner.lib" > "$file"
done
expect_rejected $arcs readback $arcs netlist shift
report=$cases/$arcs/readback/swz_slice_shift_netlist.txt
if grep -q '^FAIL .* pins with an arc in' "$report" 2> /dev/null; then
    grep -h '^FAIL .* pins with an arc in' "$report" | sed 's/^/    /'
else
    echo "handoff read-back did not reject $arcs on its arcs"
    accepted=$((accepted + 1))
fi

# Overall verdict
if [ "$accepted" -gt 0 ]; then
    echo "handoff read-back accepted $accepted bad cases"
    exit 1
fi
