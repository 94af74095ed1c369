#!/bin/bash
# Manifest of the hand-off folder
# Usage: handoff_manifest.sh HANDOFF BUILD
set -euo pipefail

handoff=$1
build=$2

# A status without optional locks leaves the index as it is
commit=$(git rev-parse HEAD)
if [ -n "$(git --no-optional-locks status --porcelain)" ]; then
    commit="$commit+changes"
fi

# Files and their sources
declare -A source_sums
manifest=$handoff/MANIFEST.tsv
printf 'file\tbytes\tsha256\tcheckout\tsource\tsource_sha256\n' > "$manifest.tmp"
for level in swz_slice swz_top; do
    for file in "$handoff/$level"/* "$handoff"/readback/"$level"_*; do
        name=${file#"$handoff"/}
        case $name in
            */$level.gds) source=$build/$level/final.gds ;;
            */${level}_rules_check.txt) source=$build/$level/reports/rules_check.txt ;;
            *) source=$build/$level/final.odb ;;
        esac
        if [ -z "${source_sums[$source]:-}" ]; then
            source_sums[$source]=$(sha256sum "$source" | cut -d' ' -f1)
        fi
        printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$(stat -c %s "$file")" \
            "$(sha256sum "$file" | cut -d' ' -f1)" "$commit" "$source" "${source_sums[$source]}" \
            >> "$manifest.tmp"
    done
done
mv "$manifest.tmp" "$manifest"
echo "$manifest: $(($(wc -l < "$manifest") - 1)) files, checkout $commit"
