#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage when its inputs' content changes
# ============================================================================
#
# flow/stage.sh STAMP OUTPUT COMMAND -- INPUT...
#
# The stamp holds a SHA-256 over the inputs' names and contents and over
# FLOW_SETTINGS. The command runs when that hash differs from the stamp or the
# output is missing, and the stamp is written only when the command succeeds.

set -euo pipefail

stamp=$1
output=$2
command=$3
shift 3
[[ ${1:-} == -- ]] && shift

# Inputs hash
hash=$(
    for input in "$@"; do
        [[ -f $input ]] || { echo "stage.sh: missing input $input" >&2; exit 1; }
        printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
    printf 'settings %s\n' "${FLOW_SETTINGS:-}"
)
hash=$(sha256sum <<< "$hash" | cut -d' ' -f1)

if [[ -f $stamp && -f $output && $(cat "$stamp") == "$hash" ]]; then
    echo "up to date: $output"
    exit 0
fi
echo "running: $command"

# Run
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
bash -c "$command"
[[ -f $output ]] || { echo "stage.sh: $command left no $output" >&2; exit 1; }
echo "$hash" > "$stamp"
