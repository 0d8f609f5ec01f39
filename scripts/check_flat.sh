#!/bin/sh
# Flat timing across the hierarchy at the slow and the fast corner
# Usage: check_flat.sh TILE_DB TOP_DB OUT_DIR [TILE_SPEF TOP_SPEF]
# A SPEF path may hold the word CORNER, which is replaced by slow or fast.
set -u

tile_db=$1
top_db=$2
out=$3
tile_spef=${4:-}
top_spef=${5:-}
threads=${CHECK_THREADS:-2}
platform=${CHECK_PLATFORM:-build/platform/ihp-sg13g2}

fail() {
    echo "check-flat: FAIL, $*"
    exit 1
}

# Tools and inputs
for tool in openroad sta timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/setRC.tcl; do
    [ -f "$file" ] || fail "$file does not exist"
done
for database in "$tile_db" "$top_db"; do
    [ -f "$database" ] || fail "database $database does not exist"
done

rm -rf "$out"
mkdir -p "$out"

# Parasitics of each level
# A final database is timed with its extracted parasitics at each corner,
# which must then be given and exist. Any other database gets parasitics
# estimated from its placement, and the whole run is then an estimate.
estimate=0
for level in gcr_tile gcr; do
    if [ $level = gcr_tile ]; then database=$tile_db; spef=$tile_spef; else database=$top_db; spef=$top_spef; fi
    case $database in
        *6_final.odb)
            [ -n "$spef" ] || fail "the final database $database needs its extracted parasitics"
            for corner in slow fast; do
                corner_spef=$(echo "$spef" | sed "s/CORNER/$corner/g")
                [ -f "$corner_spef" ] || fail "parasitics $corner_spef of $database do not exist (make views writes them)"
            done
            ;;
        *)
            [ -z "$spef" ] || fail "parasitics $spef are given for $database, which is not final"
            estimate=1
            echo "check-flat: note, $database is not final, so its parasitics are estimated from placement"
            ;;
    esac
done

# Netlists
for level in gcr_tile gcr; do
    if [ $level = gcr_tile ]; then database=$tile_db; spef=$tile_spef; else database=$top_db; spef=$top_spef; fi
    status=0
    NETLIST_DB=$database NETLIST_OUT=$out/$level NETLIST_ESTIMATE=$([ -z "$spef" ] && echo 1 || echo 0) \
        NETLIST_LIBERTY=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib NETLIST_PLATFORM=$platform \
        timeout 900 openroad -threads "$threads" -exit -no_init -no_splash scripts/flat_netlist.tcl \
        > "$out/netlist_$level.log" 2>&1 || status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/$level.v" ] || [ ! -f "$out/$level.tree" ]; then
        tail -20 "$out/netlist_$level.log"
        fail "no netlist from $database"
    fi
    if [ -z "$spef" ]; then
        [ -s "$out/$level.spef" ] || fail "no estimated parasitics from $database"
        if [ $level = gcr_tile ]; then tile_spef=$out/$level.spef; else top_spef=$out/$level.spef; fi
    fi
done

# Clocks are propagated once both levels have a tree.
clocks=ideal
if [ "$(cat "$out/gcr_tile.tree")" = 1 ] && [ "$(cat "$out/gcr.tree")" = 1 ]; then
    clocks=propagated
fi

failed=0
for corner in slow fast; do
    tile_corner_spef=$(echo "$tile_spef" | sed "s/CORNER/$corner/g")
    top_corner_spef=$(echo "$top_spef" | sed "s/CORNER/$corner/g")
    status=0
    FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_PLATFORM=$platform FLAT_SDC=${CHECK_FLAT_SDC:-constraints/gcr_func.sdc} \
        FLAT_TILE_NETLIST=$out/gcr_tile.v FLAT_TOP_NETLIST=$out/gcr.v FLAT_ESTIMATE=$estimate \
        FLAT_TILE_SPEF=$tile_corner_spef FLAT_TOP_SPEF=$top_corner_spef \
        timeout 1800 sta -no_init -no_splash -exit -threads "$threads" scripts/flat_timing.tcl \
        > "$out/$corner.log" 2>&1 || status=$?
    grep -v '^FLAT' "$out/$corner.log" | grep -v -E '^(Warning|Info)' | head -20
    grep '^FLAT' "$out/$corner.log"
    if [ $status -ne 0 ] || ! tail -1 "$out/$corner.log" | grep -q 'no stall, broadcast or update path has negative slack$'; then
        failed=1
    fi
done

[ $failed -eq 0 ] || fail "see $out/slow.log and $out/fast.log"
if [ $estimate -eq 1 ]; then
    echo "check-flat: PASS at both corners with estimated parasitics on one level or both and $clocks clocks, an estimate only"
else
    echo "check-flat: PASS at both corners with extracted parasitics and $clocks clocks"
fi
