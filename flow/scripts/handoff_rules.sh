#!/bin/bash
# Rules-check report of one level into its hand-off folder
# Usage: handoff_rules.sh REPORT DATABASE COPY
set -euo pipefail

report=$1
database=$2
copy=$3

if ! grep -q "^rules check: $DESIGN, $database\$" "$report"; then
    echo "$report is not the rules check of $DESIGN on $database" >&2
    exit 1
fi
if ! grep -Eq '^rules check: (PASS|FAIL)' "$report"; then
    echo "$report has no verdict line" >&2
    exit 1
fi
if [ "$report" -ot "$database" ]; then
    echo "$report is older than $database" >&2
    exit 1
fi
cp "$report" "$copy"
grep -E '^rules check: (PASS|FAIL)' "$copy"
