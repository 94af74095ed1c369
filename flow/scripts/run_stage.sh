#!/bin/bash
# Runs one flow stage when the hash of its inputs differs from its stamp.
# Usage: run_stage.sh STAGE OUTPUT COMMAND... -- INPUT...
set -euo pipefail

stage=$1
output=$2
shift 2
command=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    command+=("$1")
    shift
done
shift
inputs=("$@")

# Input hash
stamp_dir=$BUILD_DIR/stamps
log_dir=$BUILD_DIR/logs
mkdir -p "$stamp_dir" "$log_dir" "$BUILD_DIR/reports"
stamp=$stamp_dir/$stage.sha256
hash=$(
    {
        printf '%s\n' "${command[@]}"
        printf '%s\n' "DESIGN=$DESIGN THREADS=$THREADS SDC_FILE=${SDC_FILE:-}"
        printf '%s\n' "VERILOG_FILES=${VERILOG_FILES:-} SYNTH_PARAMETERS=${SYNTH_PARAMETERS:-}"
        for file in "${inputs[@]}"; do
            printf '%s\n' "$file"
            cat "$file"
        done
    } | sha256sum | cut -d' ' -f1
)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$DESIGN $stage: up to date"
    exit 0
fi

# Stage run
rm -f "$stamp"
log=$log_dir/$stage.log
echo "$DESIGN $stage: running, log in $log"
if ! "${command[@]}" > "$log" 2>&1; then
    grep -E '^\[ERROR|^Error|^ERROR' "$log" | tail -5 >&2 || true
    echo "$DESIGN $stage: FAILED" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "$DESIGN $stage: FAILED, no $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
