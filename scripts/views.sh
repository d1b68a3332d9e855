#!/usr/bin/env bash
# ============================================================================
# views.sh : hand-off views of the routed top and the tile
# ============================================================================

set -uo pipefail

views=${VIEWS:?}
work=$views/checks
openroad="openroad -no_splash -threads $THREADS -exit"
sta="sta -no_splash -threads $THREADS -exit"
levels="proj_tile proj_cluster"
corners="slow typical fast"
modes="func shift"
declare -A results=([proj_tile]=$TILE_RESULTS [proj_cluster]=$TOP_RESULTS)
declare -A reports=([proj_tile]=$TILE_REPORTS [proj_cluster]=$TOP_REPORTS)
start=$SECONDS

stop() {
    echo "views: $1"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for level in $levels; do
    for name in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do
        [[ -r ${results[$level]}/$name ]] || stop "${results[$level]}/$name is missing"
    done
    [[ -r ${reports[$level]}/final_timing_slow.rpt ]] || stop "${reports[$level]}/final_timing_slow.rpt is missing"
done
for corner in $corners; do
    [[ -r $TOP_TILE_VIEWS/proj_tile_$corner.lib ]] || stop "$TOP_TILE_VIEWS/proj_tile_$corner.lib, which the top is timed with, is missing"
done

rm -rf "$views"
mkdir -p "$work/proj_tile" "$work/proj_cluster" "$views/proj_tile" "$views/proj_cluster"

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------

for level in $levels; do
    cp "${results[$level]}/6_final.v" "$views/$level/$level.v" || stop "copy of the $level netlist failed"
    cp "${results[$level]}/6_final.spef" "$views/$level/$level.spef" || stop "copy of the $level SPEF failed"
    cp "${results[$level]}/6_final.gds" "$views/$level/$level.gds" || stop "copy of the $level GDS failed"
done

# ----------------------------------------------------------------------------
# Timing models and LEF
# ----------------------------------------------------------------------------

# One session a corner. The slow one writes the LEF as well.
for level in $levels; do
    for corner in $corners; do
        echo "views: $level model, $corner"
        env LEVEL=$level CORNER=$corner DATABASE="${results[$level]}/6_final.odb" SPEF="${results[$level]}/6_final.spef" \
            VIEWS="$views/$level" FIGURES="$work/$level/model_$corner.txt" \
            $openroad scripts/views_model.tcl > "$work/$level/model_$corner.log" 2>&1 \
            || stop "$level model at $corner failed, see $work/$level/model_$corner.log"
        [[ -s $views/$level/${level}_$corner.lib ]] || stop "$level model at $corner was not written"
    done
done

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

for level in $levels; do
    for mode in $modes; do
        echo "views: $level constraints, $mode"
        env LEVEL=$level MODE=$mode DATABASE="${results[$level]}/6_final.odb" SPEF="${results[$level]}/6_final.spef" \
            OUTPUT="$views/$level/$level.$mode.sdc" FIGURES="$work/$level/sdc_$mode.txt" \
            $openroad scripts/views_sdc.tcl > "$work/$level/sdc_$mode.log" 2>&1 \
            || stop "$level constraints of $mode failed, see $work/$level/sdc_$mode.log"
    done
done

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

status=0
check() {
    scripts/run_check.sh "$@" | tee -a "$work/verdicts.log" || status=1
}
: > "$work/verdicts.log"

for level in $levels; do
    for corner in $corners; do
        check "views $level liberty $corner" "$work/$level/liberty_$corner.log" \
            env LEVEL=$level CORNER=$corner LIBERTY="$views/$level/${level}_$corner.lib" \
            FIGURES="$work/$level/model_$corner.txt" WORK="$work/$level" $sta scripts/views_liberty.tcl
    done

    check "views $level lef" "$work/$level/lef.log" \
        env LEVEL=$level LEF="$views/$level/$level.lef" FIGURES="$work/$level/model_slow.txt" $openroad scripts/views_lef.tcl

    for mode in $modes; do
        report=()
        [[ $mode == func ]] && report=(REPORT="${reports[$level]}/final_timing_slow.rpt")
        check "views $level timing $mode" "$work/$level/timing_$mode.log" \
            env LEVEL=$level MODE=$mode NETLIST="$views/$level/$level.v" SPEF="$views/$level/$level.spef" \
            SDC="$views/$level/$level.$mode.sdc" FIGURES="$work/$level/sdc_$mode.txt" \
            TILE_LIBERTY="$TOP_TILE_VIEWS/proj_tile_slow.lib" "${report[@]}" $sta scripts/views_timing.tcl
    done
done

check "views proj_tile gds" "$work/proj_tile/gds.log" \
    "$PYTHON_EXE" scripts/views_gds.py proj_tile "$views/proj_tile/proj_tile.gds" "$views/proj_tile/proj_tile.lef"
check "views proj_cluster gds" "$work/proj_cluster/gds.log" \
    "$PYTHON_EXE" scripts/views_gds.py proj_cluster "$views/proj_cluster/proj_cluster.gds" "$views/proj_cluster/proj_cluster.lef" \
    proj_tile:drawn fakeram_256x64 fakeram_256x128

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

source_of() {
    local level=$1 file=$2 from=${results[$1]}
    case $file in
        *.v)          echo "copy of $from/6_final.v" ;;
        *.spef)       echo "copy of $from/6_final.spef" ;;
        *.gds)        echo "copy of $from/6_final.gds" ;;
        *.lef)        echo "flow/abstract.tcl steps (scripts/views_model.tcl), write_abstract_lef on $from/6_final.odb" ;;
        *_slow.lib | *_typical.lib | *_fast.lib)
                      local corner=${file%.lib}; corner=${corner##*_}
                      echo "flow/abstract.tcl steps (scripts/views_model.tcl), write_timing_model on $from/6_final.odb and 6_final.spef, $corner corner alone" ;;
        *.func.sdc)   echo "write_sdc after constraints/$level.func.sdc on $from/6_final.odb and 6_final.spef, slow" ;;
        *.shift.sdc)  echo "write_sdc after constraints/$level.shift.sdc on $from/6_final.odb and 6_final.spef, slow" ;;
    esac
}

{
    echo "Hand-off views of proj_cluster and proj_tile"
    echo
    echo "Written by make views (scripts/views.sh) at sources $(git rev-parse --short HEAD 2>/dev/null || echo unknown)."
    echo "Times are in ps and capacitances in fF, as in the kit's Liberty."
    echo
    printf "%-40s %12s  %s\n" file bytes "written from"
    for level in $levels; do
        for path in "$views/$level"/*; do
            file=$(basename "$path")
            printf "%-40s %12s  %s\n" "$level/$file" "$(stat -c %s "$path")" "$(source_of $level "$file")"
        done
    done
    echo
    echo "Notes"
    echo
    echo "- SPEF: ASAP7 has one set of extraction rules and the flow writes one SPEF a level"
    echo "  (6_final.spef), so there is no separate minimum or maximum RC corner. Every"
    echo "  corner is timed on that one extraction."
    echo "- SDC: the port budgets count from the register nearest the mean clock arrival"
    echo "  (-reference_pin). The files hold the slow corner's choice. Sign-off chooses"
    echo "  again at each corner, so at typical and fast its register can differ."
    for level in $levels; do
        for mode in $modes; do
            echo "  $level $mode reference: $(sed -n 's/^reference //p' "$work/$level/sdc_$mode.txt" | head -n 1)"
        done
    done
    echo "- Liberty: each corner is written in a session of its own, from the func"
    echo "  constraints without the clock port's driving cell, with scan_en left free."
    echo "  The model holds one delay an arc without derates, so the top's own derates"
    echo "  apply to it. Its earliest clock-to-output arrival runs up to 40 ps later"
    echo "  than the database's, so hold on the receiving side of these outputs reads"
    echo "  optimistic by that much. The gaps of each corner are in"
    echo "  checks/LEVEL/liberty_CORNER.log."
    echo "- The cluster's models and timing were made with the tile views in"
    echo "  $TOP_TILE_VIEWS."
    if ! cmp -s "$TOP_TILE_VIEWS/proj_tile_slow.lib" "$views/proj_tile/proj_tile_slow.lib"; then
        echo "  These differ from proj_tile/ here: the top was built with another tile."
    fi
    echo "- GDS: the top's GDS holds the tile's layout. The fakeram macros stay empty"
    echo "  cells, since the kit has no layout of them."
    echo
    echo "Read-back"
    echo
    grep -E '^(PASS|FAIL) ' "$work/verdicts.log"
    echo
    echo "Wall time $(( (SECONDS - start) / 60 )) min $(( (SECONDS - start) % 60 )) s."
} > "$views/MANIFEST"

if [[ $status -ne 0 ]]; then
    echo "views: FAIL, a view did not read back (see $views/MANIFEST)"
    exit 1
fi
echo "views: PASS, every view read back (see $views/MANIFEST)"
