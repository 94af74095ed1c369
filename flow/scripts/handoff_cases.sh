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

# Reserved M6 tracks in the LEF
tracks() {
    DESIGN=swz_slice HANDOFF_DIR=$cases/$1/swz_slice READBACK_DIR=$cases/$1/readback \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/handoff_tracks.tcl"
}

# The case stands only if its copy differs from the good LEF and the
# read-back names the fault in its own words.
expect_tracks_rejected() {
    local name=$1 reason=$2
    if cmp -s "$handoff/swz_slice/swz_slice.lef" "$cases/$name/swz_slice/swz_slice.lef"; then
        echo "case $name could not be made, the LEF has no M6 obstruction with a design rule width"
        accepted=$((accepted + 1))
        return
    fi
    expect_rejected $name tracks $name
    if ! grep -q -E "^FAIL M6 .*$reason" "$cases/$name.log"; then
        echo "handoff read-back did not reject $name on the reserved tracks"
        accepted=$((accepted + 1))
    fi
}

# The M6 obstruction over the whole outline, as write_abstract_lef gives it
closed=lef_reserved_tracks_covered
prepare $closed
file=$cases/$closed/swz_slice/swz_slice.lef
rm "$file"
read -r width height < <(awk '/^ *SIZE / { print $2, $4; exit }' "$handoff/swz_slice/swz_slice.lef")
awk -v width="$width" -v height="$height" '
    m6 && /^ *RECT / { next }
    { m6 = 0 }
    /^ *LAYER M6 DESIGNRULEWIDTH / { print "    LAYER M6 ;"; print "     RECT  0 0 " width " " height " ;"; m6 = 1; next }
    { print }' "$handoff/swz_slice/swz_slice.lef" > "$file"
expect_tracks_rejected $closed "covers the reserved track"

# One M6 obstruction 2 nm into the spacing of the tracks beside it
narrow=lef_reserved_spacing_short
prepare $narrow
file=$cases/$narrow/swz_slice/swz_slice.lef
rm "$file"
awk '
    m6 && /^ *RECT / && !grown { printf "     RECT  %s %.3f %s %.3f ;\n", $2, $3 - 0.002, $4, $5 + 0.002; grown = 1; next }
    m6 && !/^ *RECT / { m6 = 0 }
    /^ *LAYER M6 DESIGNRULEWIDTH / { m6 = 1 }
    { print }' "$handoff/swz_slice/swz_slice.lef" > "$file"
expect_tracks_rejected $narrow "leaves 0.030 um to the reserved track"

# M6 obstruction left out, which opens every track and the shapes between
opened=lef_reserved_layer_open
prepare $opened
file=$cases/$opened/swz_slice/swz_slice.lef
rm "$file"
awk '
    m6 && /^ *RECT / { next }
    { m6 = 0 }
    /^ *LAYER M6 DESIGNRULEWIDTH / { m6 = 1; next }
    { print }' "$handoff/swz_slice/swz_slice.lef" > "$file"
expect_tracks_rejected $opened "is not under the obstructions"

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
