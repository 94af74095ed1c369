#!/bin/bash
# Rules check on bad databases derived from a good routed one
# Usage: run.sh GOOD_DB CASES_DIR, with DESIGN, FLOW_DIR and THREADS set
set -u
good=$1
cases_dir=$2
here=$(dirname "$0")
mkdir -p "$cases_dir"

check() {
    CHECK_DB=$1 openroad -no_init -no_splash -threads "$THREADS" -exit "$FLOW_DIR/scripts/check_rules.tcl" < /dev/null > "$2" 2>&1
}
counts() {
    sed -n 's/^rules check: [A-Z]* (trunk \([0-9]*\), padding \([0-9]*\), reserved tracks \([0-9]*\))$/\1 \2 \3/p' "$1"
}

check "$good" "$cases_dir/good.log"
good_status=$?
read -r good_trunk good_padding good_track <<< "$(counts "$cases_dir/good.log")"
if [ -z "${good_track:-}" ]; then
    echo "rules check did not run on $good, see $cases_dir/good.log"
    exit 1
fi
echo "good database: trunk $good_trunk, padding $good_padding, reserved tracks $good_track (exit $good_status)"

if ! GOOD_DB=$good CASES_DIR=$cases_dir openroad -no_init -no_splash -threads "$THREADS" -exit \
        "$here/make_bad.tcl" < /dev/null > "$cases_dir/make_bad.log" 2>&1; then
    echo "could not derive the bad databases, see $cases_dir/make_bad.log"
    exit 1
fi

# Each case must fail and add exactly its own violations to the good
# database's counts: case, trunk, padding, reserved tracks
errors=0
while read -r name trunk padding track; do
    check "$cases_dir/$name.odb" "$cases_dir/$name.log"
    status=$?
    read -r got_trunk got_padding got_track <<< "$(counts "$cases_dir/$name.log")"
    expected="$((good_trunk + trunk)) $((good_padding + padding)) $((good_track + track))"
    got="${got_trunk:-none} ${got_padding:-none} ${got_track:-none}"
    if [ "$got" != "$expected" ]; then
        echo "$name: counts $got, expected $expected, see $cases_dir/$name.log"
        errors=$((errors + 1))
    elif [ $((trunk + padding + track)) -gt 0 ] && [ $status -eq 0 ]; then
        echo "$name: the check passed a bad database"
        errors=$((errors + 1))
    else
        echo "$name: counts $got, exit $status, as expected"
    fi
done <<'CASES'
trunk_below 1 0 0
padding_abut 0 1 0
track_on 0 0 1
track_near 0 0 1
track_wide 0 0 1
track_beside 0 0 0
CASES
[ $errors -eq 0 ]
