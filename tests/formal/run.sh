#!/bin/bash
# Mutant proofs, their cover traces and the mutated cases that must fail
set -u
cd "$(dirname "$0")/../.."

out=build/formal
group=${1:-all}
limit=${FORMAL_TIMEOUT:-1200}
passed=0
failed=0

mkdir -p "$out"

# Tools
for tool in yosys sby yosys-smtbmc z3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL tool $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

if ! yosys -q -p "help read_slang" > /dev/null 2>&1; then
    echo "FAIL yosys has no read_slang"
    echo "0 passed, 1 failed"
    exit 1
fi

# One SBY task, expected to end as PASS or FAIL
# Every other ending (error, unknown, time-out) fails the run.
run() {
    local name=$1
    local config=$2
    local task=$3
    local expect=$4
    local log="$out/$name.log"
    local start=$SECONDS

    timeout "$limit" sby -f -j 2 -d "$out/$name" "$config" "$task" > "$log" 2>&1
    local rc=$?
    local seconds=$((SECONDS - start))
    local done_line
    done_line=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" "$log" | tail -n 1)

    if [ "$expect" = PASS ] && [ "$rc" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ]; then
        echo "PASS $name ($task) ${seconds} s"
        passed=$((passed + 1))
    elif [ "$expect" = FAIL ] && [ "$rc" -eq 2 ] && [ "$done_line" = "DONE (FAIL, rc=2)" ]; then
        echo "PASS $name ($task fails as it must) ${seconds} s"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($task, expected $expect, sby rc $rc, ${done_line:-no DONE line}) ${seconds} s"
        failed=$((failed + 1))
    fi
    grep -E "summary: (engine_|successful|  failed assertion|  reached cover)" "$log" | sed 's/^SBY *[0-9:]* \[[^]]*\] summary: /    /'
}

# Copy of a source file with one change, and the proof's config pointed at it
# The copy must differ from the original, or the case proves nothing.
mutate() {
    local name=$1
    local config=$2
    local source=$3
    local expression=$4
    local folder="$out/cases/$name"

    mkdir -p "$folder"
    sed -e "$expression" "$source" > "$folder/$(basename "$source")"
    if cmp -s "$source" "$folder/$(basename "$source")"; then
        echo "FAIL $name: the change did not apply to $source"
        failed=$((failed + 1))
        return 1
    fi
    echo "case $name, $source changed:"
    diff "$source" "$folder/$(basename "$source")" | grep '^[<>]' | sed 's/^/    /'
    sed -e "s#^$source\$#$folder/$(basename "$source")#" "$config" > "$folder/$name.sby"
}

# Mutant with the inverted clock on MSHR 1's VPN gate
mutant="$out/mutants/swz_miss_table_mutant.v"
mkdir -p "$out/mutants"
sed -e 's/^module swz_miss_table /module swz_miss_table_mutant /' \
    -e '/swz_clock_gate u_vpn_gate (/,/);/ s/\.clk(clk)/.clk(i == 1 ? ~clk : clk)/' \
    rtl/slice/swz_miss_table.v > "$mutant"

if [ "$(diff rtl/slice/swz_miss_table.v "$mutant" | grep -c '^>')" -ne 2 ]; then
    echo "FAIL the VPN clock mutant did not apply to rtl/slice/swz_miss_table.v"
    echo "0 passed, 1 failed"
    exit 1
fi

if [ "$group" = all ] || [ "$group" = proofs ]; then
    run address_generator tests/formal/address_generator.sby prove PASS
    run address_generator_cover tests/formal/address_generator.sby reach PASS
    run miss_table tests/formal/miss_table.sby prove PASS
    run miss_table_cover tests/formal/miss_table.sby reach PASS
    run vpn_clock tests/formal/vpn_clock_miter.sby prove PASS
    run vpn_clock_cover tests/formal/vpn_clock_miter.sby reach PASS
fi

if [ "$group" = all ] || [ "$group" = cases ]; then
    # Texel size 5 no longer a range error
    if mutate limit_texel_5 tests/formal/address_generator.sby rtl/slice/swz_address_generator.v \
        "s/(texel_log2 > 3'd4)/(texel_log2 > 3'd5)/"; then
        run cases/limit_texel_5/proof "$out/cases/limit_texel_5/limit_texel_5.sby" prove FAIL
    fi

    # Release held back in any cycle with a miss at S7
    if mutate release_held tests/formal/miss_table.sby rtl/slice/swz_miss_table.v \
        "s/releasable = busy & filled & ~match & no_waiters;/releasable = busy \& filled \& ~match \& no_waiters \& {MISS_SLOTS{~lookup_miss}};/"; then
        run cases/release_held/proof "$out/cases/release_held/release_held.sby" prove FAIL
    fi

    # The mutant against a page table that may fill a free MSHR
    if mutate fill_free_mshr tests/formal/vpn_clock_miter.sby tests/formal/vpn_clock_miter.sv \
        "s/assume ((k < MISS_SLOTS) \&\& outstanding\[k % MISS_SLOTS\]);/assume (k < MISS_SLOTS);/"; then
        run cases/fill_free_mshr/proof "$out/cases/fill_free_mshr/fill_free_mshr.sby" prove FAIL
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
