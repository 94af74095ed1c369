#!/bin/bash
# Trunk repair of one checkpoint
# Usage: trunk_repair.sh CHECKPOINT REPORT GUIDE_CHECKPOINT
set -euo pipefail

checkpoint=$1
report=$2
guide_checkpoint=$3
work=$BUILD_DIR/trunk_repair
rm -rf "$work"
mkdir -p "$work"
: > "$report"
: > "$work/kept.txt"

# Guides of the last route pass
# They are read before any round, because a round that succeeds writes the
# checkpoint again from a DEF, which holds no guides.
TRUNK_GUIDE_DB=$BUILD_DIR/$guide_checkpoint.odb TRUNK_GUIDES=$work/guides.txt \
    openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/trunk_guides.tcl" \
    > "$work/guides.log" 2>&1

# Nets whose new routing has a violation keep their old routing, and the
# others are routed again without them. Nothing with a violation is written,
# so the rules check reports the trunk as it stands.
for pass in 1 2 3 4; do
    TRUNK_INPUT_DEF=$BUILD_DIR/$checkpoint.def TRUNK_OUTPUT_DEF=$work/hold.def \
        TRUNK_NET_LIST=$work/nets.txt TRUNK_COUNTS=$work/counts.txt TRUNK_DRC_REPORT=$work/drc_$pass.rpt \
        TRUNK_VIOLATIONS=$work/violations.txt TRUNK_VIOLATING=$work/violating.txt TRUNK_KEPT=$work/kept.txt \
        TRUNK_ALL_NETS=$work/trunk.txt \
        openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/trunk_hold.tcl" \
        > "$work/hold_$pass.log" 2>&1
    grep -E '^(clock trunk|held|trunk repair|rerouted)' "$work/hold_$pass.log" | sed "s/^/pass $pass: /" >> "$report"

    nets=$(grep -c . "$work/nets.txt" || true)
    if [ "$nets" -eq 0 ]; then
        echo "trunk repair: no net to route again" >> "$report"
        exit 0
    fi
    # With no routing violation the nets are spliced and checked. A net that
    # a design-rule marker names goes back to its old routing.
    if [ "$(cat "$work/violations.txt")" = 0 ]; then
        cp "$work/nets.txt" "$work/spliced.txt"
        for round in 1 2 3 4 5 6; do
            python3 "$FLOW_DIR/scripts/trunk_splice.py" "$BUILD_DIR/$checkpoint.def" "$work/hold.def" \
                "$work/spliced.txt" "$work/spliced.def" | sed "s/^/pass $pass.$round: /" >> "$report"
            TRUNK_SPLICED_DEF=$work/spliced.def TRUNK_COUNTS=$work/counts.txt TRUNK_CHECKPOINT=$checkpoint \
                TRUNK_NET_LIST=$work/spliced.txt TRUNK_CHECK_REPORT=$work/check_$pass.$round.rpt \
                TRUNK_VIOLATING=$work/violating.txt \
                openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/trunk_final.tcl" \
                > "$work/final_$pass.$round.log" 2>&1
            grep -E '^trunk repair' "$work/final_$pass.$round.log" | sed "s/^/pass $pass.$round: /" >> "$report"
            if [ ! -s "$work/violating.txt" ]; then
                echo "trunk repair: $(grep -c . "$work/spliced.txt") nets spliced after pass $pass.$round, with no violation" >> "$report"
                exit 0
            fi

            # Signal neighbours named beside a spliced net are routed again,
            # and only the nets still named go back.
            TRUNK_SPLICED_DEF=$work/spliced.def TRUNK_CHECKPOINT=$checkpoint TRUNK_NET_LIST=$work/spliced.txt \
                TRUNK_ALL_NETS=$work/trunk.txt TRUNK_GUIDES=$work/guides.txt \
                TRUNK_CHECK_REPORT=$work/check_$pass.$round.rpt TRUNK_NEIGHBOUR_REPORT=$work/neighbours_$pass.$round.rpt \
                TRUNK_NEIGHBOUR_CHECK=$work/neighbours_check_$pass.$round.rpt TRUNK_VIOLATING=$work/violating.txt \
                openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/trunk_neighbours.tcl" \
                > "$work/neighbours_$pass.$round.log" 2>&1
            grep -E '^trunk neighbours' "$work/neighbours_$pass.$round.log" | sed "s/^/pass $pass.$round: /" >> "$report"
            if [ ! -s "$work/violating.txt" ]; then
                echo "trunk repair: $(grep -c . "$work/spliced.txt") nets spliced after pass $pass.$round, with no violation" >> "$report"
                exit 0
            fi
            cat "$work/violating.txt" >> "$work/kept.txt"
            echo >> "$work/kept.txt"
            grep -vxF -f "$work/violating.txt" "$work/spliced.txt" > "$work/remaining.txt" || true
            mv "$work/remaining.txt" "$work/spliced.txt"
            if [ ! -s "$work/spliced.txt" ]; then
                break
            fi
        done
        continue
    fi
    if [ ! -s "$work/violating.txt" ]; then
        echo "trunk repair: violations that name no net routed again, nothing spliced" >> "$report"
        exit 0
    fi
    cat "$work/violating.txt" >> "$work/kept.txt"
    echo >> "$work/kept.txt"
done
echo "trunk repair: violations left after pass $pass, nothing spliced" >> "$report"
