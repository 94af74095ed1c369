#!/usr/bin/env bash
# Checks at every landing
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Slice flow and floorplan targets
step slice_flow make ci-flow THREADS=4

# Early slice views
step slice_abstract make slice-abstract-early THREADS=4
step timing_view_case make timing-view-case
step trunk_splice_case make trunk-splice-case
step feature_length_case make feature-length-case

# Slice smoke testbench at 12 and 4 miss slots
step slice_bench sh tests/slice/run.sh

# Function, with mutants
step top_function signoff run signoff/swz_top.toml --only lock,design,bench,mutants --out "$out/top_function"
step slice_design signoff run signoff/swz_slice.toml --only lock,design --out "$out/slice_design"

# Mutant proofs
step mutant_proofs make mutant-proofs

# RTL coverage
step top_coverage signoff run signoff/swz_top.toml --only coverage --out "$out/top_coverage"

# Early sign-off checks
step slice_early signoff run signoff/swz_slice.toml --early build/swz_slice/6_gpl.odb --out "$out/slice_early"
step top_synth make top-synth THREADS=4
step top_early signoff run signoff/swz_top.toml --early build/swz_top/1_synth.v --out "$out/top_early"

# The top's grid on the early slice views, and its M8 and M9 feature length
step top_grid_length make top-grid-feature-length THREADS=4

# Top constraints on the early slice views
step top_constraints make top-constraints THREADS=4
step constraint_check_case make constraint-check-case THREADS=4

# Step summary
echo
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
