#!/usr/bin/env bash
# Release run: both levels from RTL to GDS, the sign-off command on each, then
# our own checks on the final databases. Every step runs, and the summary
# lists each one's verdict.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/release
mkdir -p "$out"
results=()
failed=0

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        results+=("$name: pass ($((SECONDS - start)) s)")
    else
        failed=$((failed + 1))
        results+=("$name: FAIL ($((SECONDS - start)) s), see $log")
    fi
    tail -n 3 "$log" | sed 's/^/   | /'
}

# signoff's own verdict line; OPEN counts as a pass of the step only in the
# summary's wording, never as signed off
verdict() {
    grep -E '^SIGNOFF ' "$out/$1.log" | tail -n 1
}

# Slice to GDS and its views, then its sign-off run, which the top's levels
# check reads from build/signoff/swz_slice
step slice_flow make slice-gds slice-abstract slice-view-pair THREADS="$threads"
step slice_signoff signoff run signoff/swz_slice.toml --record
step slice_rules make slice-rules THREADS="$threads"

# Top to GDS and its sign-off run
step top_flow make top-gds top-sources THREADS="$threads"
step top_signoff signoff run signoff/swz_top.toml --record
step top_rules make top-rules THREADS="$threads"

# Hand-off views of both levels, each read back
step handoff make handoff THREADS="$threads"
step handoff_cases make handoff-cases THREADS="$threads"

# Own checks on the final databases and signoff's layouts
step gates make gates THREADS="$threads"
step targets make -k check-targets THREADS="$threads"
step targets_cases make check-targets-cases THREADS="$threads"
step rules_cases make check-rules-cases THREADS="$threads"
step proofs make mutant-proofs

echo
printf '%s\n' "${results[@]}"
echo "swz_slice: $(verdict slice_signoff)"
echo "swz_top: $(verdict top_signoff)"
echo "release: $((${#results[@]} - failed)) steps passed, $failed failed"
[ "$failed" -eq 0 ]
