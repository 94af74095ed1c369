#!/usr/bin/env bash
# Release run
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/release
mkdir -p "$out"
rm -f "$out"/*.result

# Each step leaves its verdict in a separate file, so that steps can run
# side by side. The summary lists them in this order.
order=(slice_flow slice_signoff slice_rules slice_length top_flow top_signoff top_rules top_length handoff handoff_cases
       gates targets targets_cases rules_cases proofs)

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "$name: pass ($((SECONDS - start)) s)" > "$out/$name.result"
    else
        echo "$name: FAIL ($((SECONDS - start)) s), see $log" > "$out/$name.result"
    fi
    tail -n 3 "$log" | sed "s/^/   | $name: /"
}

# Sign-off verdict line
verdict() {
    grep -E '^SIGNOFF ' "$out/$1.log" | tail -n 1
}

# Slice flow and sign-off
step slice_flow make slice-gds slice-abstract slice-view-pair THREADS="$threads"
( step slice_signoff signoff run signoff/swz_slice.toml --record
  step slice_rules make slice-rules THREADS="$threads"
  step slice_length make slice-feature-length THREADS="$threads" ) &
slice_checks=$!

# Top to GDS
step top_flow make top-gds top-sources THREADS="$threads"
wait "$slice_checks"

# The top's rules check writes the report that the hand-off copies, so it
# ends before the hand-off starts.
step top_rules make top-rules THREADS="$threads"

# Three chains on the final databases. check-targets reads the sign-off
# runs' netlists and parasitics, so it follows the top's sign-off.
( step top_signoff signoff run signoff/swz_top.toml --record
  step targets make -k check-targets THREADS="$threads"
  step targets_cases make check-targets-cases THREADS="$threads" ) &
( step handoff make handoff THREADS="$threads"
  step handoff_cases make handoff-cases THREADS="$threads" ) &
( step top_length make top-feature-length
  step gates make gates THREADS="$threads"
  step rules_cases make check-rules-cases THREADS="$threads"
  step proofs make mutant-proofs ) &
wait

# Step summary
echo
failed=0
for name in "${order[@]}"; do
    if [ -f "$out/$name.result" ]; then
        cat "$out/$name.result"
        grep -q ": pass (" "$out/$name.result" || failed=$((failed + 1))
    else
        echo "$name: FAIL, no result"
        failed=$((failed + 1))
    fi
done
echo "swz_slice: $(verdict slice_signoff)"
echo "swz_top: $(verdict top_signoff)"
echo "release: $((${#order[@]} - failed)) steps passed, $failed failed"
[ "$failed" -eq 0 ]
