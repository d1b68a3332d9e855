#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation of a placed level's netlist
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

# Options: --level proj_tile or proj_cluster, --database ODB, --tile-database
# ODB (the tile netlist inside the cluster), --out DIR, --fault swap or
# scan_enable. Exit 0 on a pass, 1 when a chain is faulty, 2 when the check
# could not run.
level=proj_tile
database=
tile_database=
out=
fault=
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --database) database=$2; shift 2 ;;
        --tile-database) tile_database=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        *) echo "scan_shift: unknown option $1" >&2; exit 2 ;;
    esac
done

cannot_run() {
    echo "scan_shift: $1" >&2
    echo "SCAN SHIFT FAIL: the check could not run"
    exit 2
}

case $level in
    proj_tile) [ -n "$tile_database" ] || tile_database=$database ;;
    proj_cluster) [ -n "$tile_database" ] || cannot_run "the cluster needs --tile-database" ;;
    *) cannot_run "unknown level $level" ;;
esac
[ -n "$out" ] || out=build/verif/scan_shift/$level
case $out in
    build/*) ;;
    *) cannot_run "--out must be a folder under build/, since it is emptied first" ;;
esac
for file in "$database" "$tile_database"; do
    [ -f "$file" ] || cannot_run "no database '$file'"
done

rm -rf $out
mkdir -p $out

# ----------------------------------------------------------------------------
# Database snapshots and run identification
# ----------------------------------------------------------------------------

# The flow may rewrite a database during the run, so each is copied once and
# identified by its hash
cp $tile_database $out/proj_tile.odb || cannot_run "cannot copy $tile_database"
if [ $level = proj_cluster ]; then
    cp $database $out/proj_cluster.odb || cannot_run "cannot copy $database"
fi
{
    echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo none, not a git checkout)"
    for file in $tile_database $([ $level = proj_cluster ] && echo $database); do
        echo "database $file, $(date -r $file '+%F %T'), sha256 $(sha256sum < $file | cut -c1-16)"
    done
    echo "fault ${fault:-none}"
} > $out/run_id.txt

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functional models of the SS libraries; yosys gives none for the clock gate,
# whose model is renamed for each ICG cell that the netlists use
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p $out/lib
for file in $libraries/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz; do
    [ -f "$file" ] || cannot_run "no library $file"
    zcat $file > $out/lib/$(basename $file .gz)
done
for file in $libraries/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_*.lib; do
    [ -f "$file" ] || cannot_run "no library $file"
    cp $file $out/lib/
done
reads=$(for file in $out/lib/*.lib; do echo -n "read_liberty -ignore_miss_func $file; "; done)
yosys -q -p "$reads write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 ||
    cannot_run "yosys could not read the libraries, see $out/cells.log"

# ----------------------------------------------------------------------------
# Trace and netlists
# ----------------------------------------------------------------------------

# The tile is traced first, and its chain table carries its chains through
# the tile instances of the cluster. The fault goes into the level judged.
trace() {
    local name=$1 tile_chains=$2 fault=$3
    mkdir -p $out/$name
    DATABASE=$out/$name.odb OUT=$out/$name TILE_CHAINS=$tile_chains FAULT=$fault \
        openroad -no_splash -threads 1 -exit scripts/scan_shift.tcl > $out/$name/trace.log 2>&1
    grep -E '^(trace |fault:|FAIL )' $out/$name/trace.log
    [ -f $out/$name/scan_dut.vh ] || cannot_run "the trace of $name did not finish, see $out/$name/trace.log"
}

if [ $level = proj_tile ]; then
    trace proj_tile "" "$fault"
    netlists=$out/proj_tile/proj_tile.v
else
    trace proj_tile "" ""
    trace proj_cluster $out/proj_tile/chains.txt "$fault"
    netlists="$out/proj_tile/proj_tile.v $out/proj_cluster/proj_cluster.v"
fi
trace_faults=$(cat $out/*/trace.log | grep -c '^FAIL ')

for cell in $(grep -ho '^ *ICG[A-Za-z0-9_]*' $netlists | sort -u); do
    sed "s/\bICG_CELL\b/$cell/" tb/scan/clock_gate_cell.v > $out/lib/$cell.v
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

models="$out/cells.v $(ls $out/lib/*.v 2>/dev/null) tb/scan/fakeram_256x64.v tb/scan/fakeram_256x128.v"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTITOP \
    --x-initial unique --x-assign unique \
    --top-module scan_shift_tb --Mdir $out/obj -o scan_shift_tb -I$out/$level \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    $models $netlists tb/scan/scan_shift_tb.sv > $out/build.log 2>&1 ||
    cannot_run "Verilator could not build the netlist, see $out/build.log"

$out/obj/scan_shift_tb +verilator+seed+1 > $out/sim.log 2>&1
grep -E '^SCAN CHAIN ' $out/sim.log
sram_enables=$(grep -c '^SCAN SRAM ENABLED' $out/sim.log)
[ $sram_enables -eq 0 ] || echo "FAIL $sram_enables SRAM clock edges with the chip enable on in scan shift"
simulation=$(grep -E '^SCAN SIM (PASS|FAIL)' $out/sim.log | tail -1)
[ -n "$simulation" ] || cannot_run "the simulation gave no verdict, see $out/sim.log"

if [ $trace_faults -eq 0 ] && [ $sram_enables -eq 0 ] && [[ $simulation == "SCAN SIM PASS"* ]]; then
    echo "SCAN SHIFT PASS: $level, $(grep -c '^SCAN CHAIN ' $out/sim.log) chains"
    exit 0
fi
echo "SCAN SHIFT FAIL: $level, $trace_faults trace faults, $simulation"
exit 1
