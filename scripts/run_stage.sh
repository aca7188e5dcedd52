#!/bin/bash
# Runs one flow step unless the hash of its inputs equals the one in its stamp.
# Usage: run_stage.sh STAMP LOG OUTPUT 'COMMAND' INPUT...
set -euo pipefail
stamp=$1 log=$2 output=$3 command=$4
shift 4
missing=0
for input in "$@"; do
    if [ ! -f "$input" ]; then echo "missing input: $input" >&2; missing=1; fi
done
[ $missing -eq 0 ] || exit 1
hash=$( { echo "$command"; for input in "$@"; do echo "$input"; sha256sum < "$input"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(head -1 "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp" .stamp): up to date"
    exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
start=$(date +%s)
if ! bash -c "$command" > "$log" 2>&1; then
    echo "$(basename "$stamp" .stamp): failed, see $log" >&2
    tail -20 "$log" >&2
    exit 1
fi
[ -f "$output" ] || { echo "$(basename "$stamp" .stamp): no $output written" >&2; exit 1; }
seconds=$(( $(date +%s) - start ))
printf '%s\n%s s\n' "$hash" "$seconds" > "$stamp"
echo "$(basename "$stamp" .stamp): done in $seconds s"
