#!/usr/bin/env bash
# ============================================================================
# tiles_sweep.sh : workload throughput of the cluster against TILES
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

counts=${TILES_SWEEP:-"10 11 12 13 14 16"}
out=build/verif/tiles

# ----------------------------------------------------------------------------
# Source snapshot and run identification
# ----------------------------------------------------------------------------

# Every tile count is built from one copy of the sources, so that edits made
# in the checkout during the sweep cannot mix two versions in one table.
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
inputs="$design_files $(ls tb/models/*.v) tb/proj_cluster_tb.sv"
rm -rf $out/src
mkdir -p $out/src
cp --parents $inputs $out/src/
rtl=$(echo $design_files | sed "s|[^ ]*|$out/src/&|g")
models=$(ls $out/src/tb/models/*.v)

target=12
table=$out/tiles_sweep.txt

{
    echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo none, not a git checkout)"
    changes=$(git status --porcelain -- $inputs design.json tests 2>/dev/null | awk '{ print $2 }' | tr '\n' ' ') ||
        changes="unknown, not a git checkout"
    echo "uncommitted changes in the inputs: ${changes:-none}"
    echo "inputs sha256 $(cat $inputs | sha256sum | cut -c1-16)"
    echo
    printf '%-6s  %-10s  %-16s  %-6s  %-14s  %-7s  %s\n' \
        TILES verdict cycles_per_event "<= $target" input_interval drain cycles
} > $table

period=0.9375
failed=0

for tiles in $counts; do
    folder=$out/tiles_$tiles
    mkdir -p $folder

    # Bench copy with the tile count and a matching scan width
    bench=$folder/proj_cluster_tb.sv
    sed -e "s/^\(    localparam integer TILES *= *\)[0-9]*;/\1$tiles;/" \
        -e 's/^\(    proj_cluster\) dut (/\1 #(.TILES(TILES)) dut (/' \
        $out/src/tb/proj_cluster_tb.sv > $bench
    if [ "$(grep -c "localparam integer TILES *= *$tiles;" $bench)" != 1 ] ||
       [ "$(grep -c 'proj_cluster #(.TILES(TILES)) dut (' $bench)" != 1 ]; then
        echo "tiles_sweep: the bench's TILES or dut line was not found, no copy made" >&2
        exit 1
    fi

    verilator --binary --timing --timescale 1ns/1ps -j 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-initial unique --x-assign unique \
        --top-module proj_cluster_tb --Mdir $folder/obj -o proj_cluster_tb \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        $models $rtl $bench > $folder/build.log 2>&1 \
        || { tail -20 $folder/build.log; exit 1; }

    $folder/obj/proj_cluster_tb +verilator+seed+1 +test=workload +period_ns=$period \
        > $folder/workload.log 2>&1 || true

    # Verdict is the last line that is neither a simulator note nor a figure
    verdict=$(grep -v -e '^- ' -e '^FIGURE ' $folder/workload.log | grep -v '^ *$' | tail -1)
    figure=$(awk '$1 == "FIGURE" && $2 == "cycles_per_event" { print $3 }' $folder/workload.log)
    cycles=$(sed -n 's/^run workload.*: \([0-9]*\) cycles.*/\1/p' $folder/workload.log)
    interval=$(sed -n 's/.*, \([0-9.]*\) cycles an event at the input$/\1/p' $folder/workload.log)
    drain=$(sed -n "s/^ *last event accepted to the final UNLOAD's first beat \([0-9]*\) cycles$/\1/p" $folder/workload.log)
    meets=-
    if [ "$verdict" != "BENCH PASS" ] || [ -z "$figure" ]; then
        failed=1
    elif awk "BEGIN { exit !($figure <= $target) }"; then
        meets=yes
    else
        meets=no
    fi
    printf '%-6s  %-10s  %-16s  %-6s  %-14s  %-7s  %s\n' $tiles "${verdict:-none}" "${figure:-none}" $meets \
        "${interval:-none}" "${drain:-none}" "${cycles:-none}" >> $table
done

cat $table
exit $failed
