#!/bin/sh
# Targets that sign-off does not measure: tile utilization, outline,
# pass-through stages, the routed top before its repair stage, and the clock
# trees of both levels
# Usage: check_targets.sh TILE_FINAL_DB TOP_DB TILE_CLOCK_DB TOP_CLOCK_DB OUT_DIR [TILE_SPEF TOP_SPEF]
# A SPEF path may hold the word CORNER, which is replaced by slow or fast.
set -u

tile_final=$1
top_db=$2
tile_clock_db=$3
top_clock_db=$4
out=$5
tile_spef=${6:-}
top_spef=${7:-}
threads=${CHECK_THREADS:-2}
platform=${CHECK_PLATFORM:-build/platform/ihp-sg13g2}
cell_liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
    echo "check-targets: FAIL, $*"
    exit 1
}

# Tools and inputs
for tool in openroad sta timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $cell_liberty $platform/setRC.tcl flow/gcr/settings.tcl flow/gcr/back_end.tcl signoff/pending; do
    [ -f "$file" ] || fail "$file does not exist"
done
for database in "$tile_final" "$top_db"; do
    [ -f "$database" ] || fail "database $database does not exist"
done

rm -rf "$out"
mkdir -p "$out"
failed=0

# Utilization, outline and pass-through
status=0
TARGET_TILE_DB=$tile_final TARGET_TOP_DB=$top_db \
    timeout 900 openroad -threads "$threads" -exit -no_init -no_splash scripts/targets_layout.tcl \
    > "$out/layout.log" 2>&1 || status=$?
grep '^TARGET' "$out/layout.log"
if [ $status -ne 0 ] || ! tail -1 "$out/layout.log" | grep -q '^TARGET layout: done$'; then
    grep -v '^TARGET' "$out/layout.log" | tail -10
    echo "check-targets: layout targets failed or did not finish, see $out/layout.log"
    failed=1
fi

# Routed top before its repair stage, and what the repair stage did
# Each corner's slack is read in a session of its own, on the extraction that
# the flow made of the routed database for its first repair session.
routed_db=${CHECK_TOP_ROUTED:-build/gcr/results/5_route.odb}
routed_root=${routed_db%.odb}
for file in "$routed_db" "${routed_root}_slow.spef" "${routed_root}_fast.spef"; do
    [ -f "$file" ] || fail "$file does not exist, so the routed top's targets cannot be measured"
done
for kind in slack-slow slack-fast cells; do
    corner=${kind#slack-}
    status=0
    TARGET_KIND=${kind%-*} TARGET_CORNER=$corner TARGET_SPEF=${routed_root}_$corner.spef \
        TARGET_ROUTED_DB=$routed_db TARGET_TOP_DB=$top_db PLATFORM_DIR=$platform \
        TILE_ABSTRACT=${CHECK_TILE_ABSTRACT:-build/gcr_tile/abstract} \
        timeout 1800 openroad -threads "$threads" -exit -no_init -no_splash scripts/targets_routed.tcl \
        > "$out/routed_$kind.log" 2>&1 || status=$?
    grep '^TARGET' "$out/routed_$kind.log" | grep -v '^TARGET clock cell .* after routing'
    if [ $status -ne 0 ] || ! tail -1 "$out/routed_$kind.log" | grep -q '^TARGET routed: done$'; then
        grep -v '^TARGET' "$out/routed_$kind.log" | tail -10
        echo "check-targets: routed targets ($kind) failed or did not finish, see $out/routed_$kind.log"
        failed=1
    fi
done

# Clock netlists
# A final database is measured with its extracted parasitics, which must then
# be given, and any other one with parasitics estimated from its placement.
for database in "$tile_clock_db" "$top_clock_db"; do
    [ -n "$database" ] && [ -f "$database" ] || fail "no database with a clock tree ('$database')"
done
wires=""
for level in gcr_tile gcr; do
    if [ $level = gcr_tile ]; then database=$tile_clock_db; spef=$tile_spef; else database=$top_clock_db; spef=$top_spef; fi
    case $database in
        *6_final.odb)
            [ -n "$spef" ] || fail "the final database $database needs its extracted parasitics"
            wires="$wires $level: extracted,"
            ;;
        *)
            [ -z "$spef" ] || fail "parasitics $spef are given for $database, which is not final"
            echo "check-targets: note, $database is not final, so its clock figures rest on estimated wires"
            wires="$wires $level: estimated from placement in $(basename "$database"),"
            ;;
    esac
    status=0
    NETLIST_DB=$database NETLIST_OUT=$out/$level NETLIST_ESTIMATE=$([ -z "$spef" ] && echo 1 || echo 0) \
        NETLIST_LIBERTY=$cell_liberty NETLIST_PLATFORM=$platform \
        timeout 900 openroad -threads "$threads" -exit -no_init -no_splash scripts/flat_netlist.tcl \
        > "$out/netlist_$level.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/$level.v" ]; then
        tail -20 "$out/netlist_$level.log"
        fail "no netlist from $database"
    fi
    [ "$(cat "$out/$level.tree")" = 1 ] || fail "clk drives gates or registers directly in $database, which has no clock tree"
    if [ -z "$spef" ]; then
        [ -s "$out/$level.spef" ] || fail "no estimated parasitics from $database"
        if [ $level = gcr_tile ]; then tile_spef=$out/$level.spef; else top_spef=$out/$level.spef; fi
    fi
done

# Clock figures, one level and corner a session
for corner in slow fast; do
    for level in gcr_tile gcr; do
        if [ $level = gcr_tile ]; then sdc=constraints/gcr_tile_func.sdc; else sdc=constraints/gcr_func.sdc; fi
        tile_corner_spef=$(echo "$tile_spef" | sed "s/CORNER/$corner/g")
        top_corner_spef=$(echo "$top_spef" | sed "s/CORNER/$corner/g")
        for spef in $tile_corner_spef $top_corner_spef; do
            [ -f "$spef" ] || fail "parasitics $spef do not exist"
        done
        status=0
        CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_PLATFORM=$platform CLOCK_SDC=$sdc CLOCK_WIRES="wires${wires%,}" \
            CLOCK_TILE_NETLIST=$out/gcr_tile.v CLOCK_TOP_NETLIST=$out/gcr.v \
            CLOCK_TILE_SPEF=$tile_corner_spef CLOCK_TOP_SPEF=$top_corner_spef \
            timeout 1800 sta -no_init -no_splash -exit -threads "$threads" scripts/clock_report.tcl \
            > "$out/clock_${level}_$corner.log" 2>&1 || status=$?
        grep '^TARGET' "$out/clock_${level}_$corner.log"
        if [ $status -ne 0 ] || ! tail -1 "$out/clock_${level}_$corner.log" | grep -q ': done$'; then
            grep -v '^TARGET' "$out/clock_${level}_$corner.log" | grep -v -E '^(Warning|Info)' | tail -10
            failed=1
        fi
    done
done

[ $failed -eq 0 ] || fail "see the logs in $out"
listed=$(grep -h '^TARGET LISTED' "$out"/*.log | awk '{print $3}' | sort -u | tr '\n' ' ')
if [ -n "$listed" ]; then
    echo "check-targets: OPEN, every miss is listed in signoff/pending: ${listed% }"
else
    echo "check-targets: PASS"
fi
