#!/bin/bash
# Trunk layer stage (12_trunk_layers) on a routed checkpoint
# Usage: trunk_layers.sh INPUT_CHECKPOINT GUIDE_CHECKPOINT
#
# Routes again the trunk nets with wire below their layers, each round's nets
# within their own pin windows (trunk_layers_hold.tcl), splices their routing
# into the checkpoint's DEF and checks the design rules round them
# (trunk_final.tcl). Unlike the ECO's trunk repair, a pass whose check names
# a net does not keep the other nets' new routing: every net is routed again
# in the next pass, with the named nets sent back to their old routing, or
# with the trunk nets named beside them routed too. A pass with only signal
# nets named routes them again (trunk_neighbours.tcl). The stage writes
# 12_trunk_layers.odb and .def (the flow copies them to the final
# checkpoint); with no clean pass, they hold the input unchanged.
set -euo pipefail

input=$1
guide_checkpoint=$2
work=$BUILD_DIR/trunk_layers
mkdir -p "$BUILD_DIR/reports"
report=$BUILD_DIR/reports/12_trunk_layers.txt
rm -rf "$work"
mkdir -p "$work"
: > "$report"
: > "$work/kept.txt"
: > "$work/extra.txt"
setting() {
    local value
    value=$(sed -n "s/^set $1 \([0-9]*\)\$/\1/p" "$FLOW_DIR/config/trunk_layers.tcl")
    if [ -z "$value" ]; then
        echo "trunk layers: no $1 in config/trunk_layers.tcl" >&2
        exit 1
    fi
    echo "$value"
}
passes=$(setting trunk_layers_passes)
rounds=$(setting trunk_layers_rounds)
session() {
    openroad -no_init -no_splash -threads "$THREADS" -exit "$@" < /dev/null
}

# Input DEF, and the guides of the last route pass for the neighbour step
cat > "$work/input.tcl" <<TCL
source \$::env(FLOW_DIR)/scripts/session.tcl
read_db \$::env(BUILD_DIR)/$input.odb
write_def \$::env(TRUNK_LAYERS_DEF)
TCL
TRUNK_LAYERS_DEF=$work/input.def session "$work/input.tcl" > "$work/input.log" 2>&1
TRUNK_GUIDE_DB=$BUILD_DIR/$guide_checkpoint.odb TRUNK_GUIDES=$work/guides.txt \
    session "$FLOW_DIR/scripts/trunk_guides.tcl" > "$work/guides.log" 2>&1

finish() {
    cp "$BUILD_DIR/$1.odb" "$BUILD_DIR/12_trunk_layers.odb.tmp"
    cp "$BUILD_DIR/$1.def" "$BUILD_DIR/12_trunk_layers.def.tmp" 2>/dev/null || cp "$work/input.def" "$BUILD_DIR/12_trunk_layers.def.tmp"
    mv "$BUILD_DIR/12_trunk_layers.odb.tmp" "$BUILD_DIR/12_trunk_layers.odb"
    mv "$BUILD_DIR/12_trunk_layers.def.tmp" "$BUILD_DIR/12_trunk_layers.def"
}

for pass in $(seq 1 "$passes"); do
    dir=$work/pass_$pass
    mkdir -p "$dir"
    # First round: every trunk net with wire below, and the trunk nets named
    # beside one in the last pass
    TRUNK_INPUT_DEF=$work/input.def TRUNK_KEPT=$work/kept.txt TRUNK_EXTRA=$work/extra.txt \
        TRUNK_NET_LIST=$dir/nets.txt TRUNK_ALL_NETS=$work/trunk.txt TRUNK_COUNTS=$work/counts.txt \
        TRUNK_RESULTS=$dir/results_1.txt TRUNK_GROUPS=$dir/groups.txt TRUNK_OUTPUT_DEF=$dir/round_1.def \
        session "$FLOW_DIR/scripts/trunk_layers_hold.tcl" > "$dir/round_1.log" 2>&1
    grep -E '^(clock trunk|held|round)' "$dir/round_1.log" | sed "s/^/pass $pass, round 1: /" >> "$report"
    if [ ! -s "$dir/nets.txt" ]; then
        echo "trunk layers: no trunk net with wire below its layers, nothing routed" >> "$report"
        finish "$input"
        exit 0
    fi

    # best.txt: each net with a clean routing, its segments below and its DEF
    awk -v d="$dir/round_1.def" '$3 == 0 {print $1, $2, d}' "$dir/results_1.txt" > "$dir/best.txt"
    cp "$work/input.def" "$dir/spliced.def"
    splice() {
        if [ -s "$2" ]; then
            python3 "$FLOW_DIR/scripts/trunk_splice.py" "$dir/spliced.def" "$1" "$2" "$dir/spliced.next.def" \
                | sed "s/^/pass $pass: $(basename "$1"): /" >> "$report"
            mv "$dir/spliced.next.def" "$dir/spliced.def"
        fi
    }
    cut -d' ' -f1 "$dir/best.txt" > "$dir/splice_list.txt"
    splice "$dir/round_1.def" "$dir/splice_list.txt"

    # Later rounds: a group each, the others held as spliced so far
    round=1
    while read -r group && [ "$round" -lt "$rounds" ]; do
        round=$((round + 1))
        tr ' ' '\n' <<< "$group" > "$dir/group_$round.txt"
        TRUNK_INPUT_DEF=$dir/spliced.def TRUNK_ROUTE_LIST=$dir/group_$round.txt \
            TRUNK_NET_LIST=$dir/nets_$round.txt TRUNK_RESULTS=$dir/results_$round.txt \
            TRUNK_OUTPUT_DEF=$dir/round_$round.def \
            session "$FLOW_DIR/scripts/trunk_layers_hold.tcl" > "$dir/round_$round.log" 2>&1
        grep -E '^round' "$dir/round_$round.log" | sed "s/^/pass $pass, round $round: /" >> "$report"
        # A clean routing with less wire below takes the place of the first
        : > "$dir/splice_list.txt"
        while read -r name below violation; do
            [ "$violation" = 0 ] || continue
            old=$(awk -v n="$name" '$1 == n {print $2}' "$dir/best.txt")
            if [ -z "$old" ] || [ "$below" -lt "$old" ]; then
                awk -v n="$name" '$1 != n' "$dir/best.txt" > "$dir/best.next.txt"
                echo "$name $below $dir/round_$round.def" >> "$dir/best.next.txt"
                mv "$dir/best.next.txt" "$dir/best.txt"
                echo "$name" >> "$dir/splice_list.txt"
            fi
        done < "$dir/results_$round.txt"
        splice "$dir/round_$round.def" "$dir/splice_list.txt"
        rm -f "$dir/round_$round.def"
    done < "$dir/groups.txt"

    # Nets with no clean routing keep their old one
    cut -d' ' -f1 "$dir/best.txt" > "$dir/spliced.txt"
    grep -vxF -f "$dir/spliced.txt" "$dir/nets.txt" >> "$work/kept.txt" || true
    echo "pass $pass: $(grep -c . "$dir/spliced.txt" || true) nets spliced, $(awk '{s += $2} END {print s + 0}' "$dir/best.txt") segments below left on them" >> "$report"
    if [ ! -s "$dir/spliced.txt" ]; then
        continue
    fi
    awk '{print $1, $3}' "$dir/best.txt" > "$dir/plan.txt"

    # Design rules round the spliced nets
    TRUNK_SPLICED_DEF=$dir/spliced.def TRUNK_COUNTS=$work/counts.txt TRUNK_CHECKPOINT=12_trunk_layers_pass \
        TRUNK_NET_LIST=$dir/spliced.txt TRUNK_CHECK_REPORT=$dir/check.rpt TRUNK_VIOLATING=$dir/named.txt \
        session "$FLOW_DIR/scripts/trunk_final.tcl" > "$dir/final.log" 2>&1
    grep -E '^trunk repair' "$dir/final.log" | sed "s/^/pass $pass: /" >> "$report"
    if [ ! -s "$dir/named.txt" ]; then
        echo "trunk layers: $(grep -c . "$dir/spliced.txt") nets spliced in pass $pass, with no marker naming them" >> "$report"
        finish 12_trunk_layers_pass
        exit 0
    fi
    before_kept=$(grep -c . "$work/kept.txt" || true)
    before_extra=$(grep -c . "$work/extra.txt" || true)
    python3 "$FLOW_DIR/scripts/trunk_layers_markers.py" "$dir/check.rpt" "$dir/spliced.txt" "$dir/plan.txt" \
        "$work/trunk.txt" "$work/kept.txt" "$work/extra.txt" | sed "s/^/pass $pass: /" >> "$report"
    if [ "$(grep -c . "$work/kept.txt" || true)" != "$before_kept" ] || \
       [ "$(grep -c . "$work/extra.txt" || true)" != "$before_extra" ]; then
        continue
    fi

    # Only signal nets named: they are routed again round the spliced trunk
    TRUNK_SPLICED_DEF=$dir/spliced.def TRUNK_CHECKPOINT=12_trunk_layers_pass TRUNK_NET_LIST=$dir/spliced.txt \
        TRUNK_ALL_NETS=$work/trunk.txt TRUNK_GUIDES=$work/guides.txt \
        TRUNK_CHECK_REPORT=$dir/check.rpt TRUNK_NEIGHBOUR_REPORT=$dir/neighbours.rpt \
        TRUNK_NEIGHBOUR_CHECK=$dir/neighbours_check.rpt TRUNK_VIOLATING=$dir/named.txt \
        session "$FLOW_DIR/scripts/trunk_neighbours.tcl" > "$dir/neighbours.log" 2>&1
    grep -E '^trunk neighbours' "$dir/neighbours.log" | sed "s/^/pass $pass: /" >> "$report"
    if [ ! -s "$dir/named.txt" ]; then
        echo "trunk layers: $(grep -c . "$dir/spliced.txt") nets spliced in pass $pass, signal neighbours routed again" >> "$report"
        finish 12_trunk_layers_pass
        exit 0
    fi
    cat "$dir/named.txt" >> "$work/kept.txt"
    echo >> "$work/kept.txt"
done
echo "trunk layers: no clean pass in $passes, the input stands" >> "$report"
finish "$input"
