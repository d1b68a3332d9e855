#!/usr/bin/env bash
# ============================================================================
# bench_faults.sh : white-box checks against planted RTL faults
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/bench_faults
out=build/verif/faults
period=0.9375

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import tomllib; print(" ".join(tomllib.load(open("signoff/proj_cluster.toml", "rb"))["extra_bench"][0]["files"]))')
models=$(ls tb/models/*.v)

flags="--binary --timing --timescale 1ns/1ps -j 2 \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
       --x-initial unique --x-assign unique --top-module proj_cluster_tb \
       -MAKEFLAGS OPT_FAST=-O1"

rm -rf $out
mkdir -p $out
caught=0
total=0

# ----------------------------------------------------------------------------
# One build and run a fault
# ----------------------------------------------------------------------------

# Each patch is applied to its own copy of the sources. The run must end in
# BENCH FAIL, and that line must name the check that the fault was planted for.
while read -r name run expected; do
    case "$name" in ''|'#'*) continue ;; esac
    total=$((total + 1))
    folder=$out/$name

    mkdir -p $folder
    cp --parents $design_files $models $bench_files $folder/
    patch -s -p1 -d $folder < $cases/$name.patch

    (cd $folder && verilator $flags --Mdir obj -o bench $models $design_files $bench_files > build.log 2>&1) || {
        echo "$name: build failed, see $folder/build.log"
        continue
    }
    $folder/obj/bench +verilator+seed+1 +test=$run +period_ns=$period > $folder/run.log 2>&1 || true

    verdict=$(grep -m1 '^BENCH FAIL' $folder/run.log || true)
    if [ -n "$verdict" ] && grep -qF "$expected" <<< "$verdict"; then
        caught=$((caught + 1))
        printf '%-18s caught   %s\n' "$name" "$verdict"
    else
        printf '%-18s MISSED   %s\n' "$name" "${verdict:-$(tail -1 $folder/run.log)}"
    fi
done < $cases/faults.txt

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $caught -eq $total ] && [ $total -gt 0 ]; then
    echo "BENCH FAULTS PASS: $caught of $total planted faults fail their check"
else
    echo "BENCH FAULTS FAIL: $caught of $total planted faults fail their check"
    exit 1
fi
