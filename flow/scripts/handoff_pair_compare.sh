#!/bin/bash
# Half of a view pair against the corner's view
# Usage: handoff_pair_compare.sh VIEW HALF
set -euo pipefail

view=$1
half=$2
for file in "$view" "$half"; do
    if [ ! -s "$file" ]; then
        echo "FAIL: no view $file"
        exit 1
    fi
done
name=$(basename "$half" .lib)
if [ "$(head -n 1 "$half")" != "library ($name) {" ]; then
    echo "FAIL: $half does not open with library ($name)"
    exit 1
fi
differ=$(diff <(tail -n +2 "$view") <(tail -n +2 "$half") | grep -c '^[<>]' || true)
if [ "$differ" -ne 0 ]; then
    echo "FAIL: $half differs from $view in $differ lines after the first"
    exit 1
fi
echo "pair: $half equals $view but for the library's name ($(wc -l < "$half") lines)"
