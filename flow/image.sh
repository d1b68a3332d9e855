#!/usr/bin/env bash
# ============================================================================
# image.sh : layout picture of a placed level under Xvfb
# ============================================================================

set -euo pipefail
level=$1
database=$2
image=$3

command -v xvfb-run > /dev/null || { echo "image.sh: xvfb-run is missing (apt-get install xvfb xauth)" >&2; exit 1; }
LEVEL=$level DATABASE=$database IMAGE=$image xvfb-run -a openroad -no_splash -gui "$(dirname "$0")/image.tcl"
[[ -s $image ]] || { echo "image.sh: no picture written" >&2; exit 1; }
