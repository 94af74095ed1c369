#!/bin/bash
# The feature length check must reject an M8 strap end with a via standing
# 3 nm past it, and accept the same strap with the via inside
# Usage: run.sh CASES_DIR
set -u
cases_dir=$1
here=$(dirname "$0")
check=$here/../../../flow/scripts/check_feature_length.py
mkdir -p "$cases_dir"

if ! klayout -zz -r "$here/make_gds.py" -rd out_dir="$cases_dir" > "$cases_dir/make_gds.log" 2>&1; then
    echo "could not write the case's GDS, see $cases_dir/make_gds.log"
    exit 1
fi

status=0
klayout -zz -r "$check" -rd gds="$cases_dir/good.gds" -rd required="M8 M9" > "$cases_dir/good.log" 2>&1
good=$?
if [ "$good" -ne 0 ] || ! grep -q "^feature length check: PASS" "$cases_dir/good.log"; then
    echo "feature length check rejected the good strap (exit $good), see $cases_dir/good.log"
    status=1
else
    echo "feature length check accepted the good strap"
fi

klayout -zz -r "$check" -rd gds="$cases_dir/bad.gds" -rd required="M8 M9" > "$cases_dir/bad.log" 2>&1
bad=$?
if [ "$bad" -eq 0 ] || ! grep -q "^M8: .*, 2 edges shorter than 40 nm$" "$cases_dir/bad.log"; then
    echo "feature length check did not reject the via past the strap end (exit $bad), see $cases_dir/bad.log"
    status=1
else
    echo "feature length check rejected the via past the strap end, as it must: $(grep -m1 'edge of' "$cases_dir/bad.log" | sed 's/^ *//')"
fi
exit $status
