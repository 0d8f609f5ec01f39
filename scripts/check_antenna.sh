#!/bin/sh
# Antenna ratios of the top's GDS, with the metal and gates inside the macros
# Usage: check_antenna.sh GDS TOPCELL OUT_DIR
#
# Sign-off's antenna check runs OpenROAD's check_antennas on the routed
# database, which sees of a macro only what its LEF states. This check runs
# the kit's KLayout antenna deck on the streamed GDS, in which the tiles' and
# the SRAMs' own metal and gates are present, in a stricter form: the kit's
# deck counts a diode or driver on a net whichever metal joins it, and this
# form counts it only from the metal on which it is joined. The deck is made
# from the kit's own at run time (sed below) and is not kept in the project.
# The deck's markers are read by scripts/antenna_report.py, which judges them.
set -u

gds=$1
top=$2
out=$3
threads=${CHECK_THREADS:-2}
deck_dir=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
limit_s=${ANTENNA_TIMEOUT:-7200}

fail() {
    echo "check-antenna: FAIL, $*"
    exit 1
}

for tool in klayout timeout sed python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$deck_dir/antenna.drc" ] || fail "the kit's deck $deck_dir/antenna.drc does not exist"
[ -f "$gds" ] || fail "$gds does not exist"

rm -rf "$out"
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder, so every
# path is made absolute.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# The stricter deck
# 1. The diode flag that the kit's deck takes from the whole net is never set.
# 2. Each layer's ratio is evaluated with the diffusion of the net as joined
#    up to that layer, and is 0 where a diode (any source or drain area above
#    0.16 um2, as in the kit's deck) is joined there.
# 3. The deck reads its rule values from the kit's folder.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the deck is not the one this check was
# written for.
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag of $deck_dir/antenna.drc was not found"
grep -q '{ "d" => diode, var => ' "$out/strict.drc" || fail "the layer evaluation of $deck_dir/antenna.drc was not found"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "the layer ratio of $deck_dir/antenna.drc was not found"
grep -q "^ *script_dir = '$deck_dir'" "$out/strict.drc" || fail "the rule folder of $deck_dir/antenna.drc was not found"

# Run
echo "check-antenna: $gds ($top), $threads threads, at most $limit_s s"
status=0
start=$(date +%s)
timeout "$limit_s" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
    > "$out/klayout.log" 2>&1 || status=$?
echo "check-antenna: the deck took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "the deck timed out after $limit_s s"
[ $status -ne 0 ] && { tail -20 "$out/klayout.log"; fail "klayout exited with $status, see $out/klayout.log"; }
[ -f "$out/antenna.lyrdb" ] || fail "the deck wrote no report"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck's log does not reach its last rule, see $out/klayout.log"

python3 scripts/antenna_report.py "$out/antenna.lyrdb" "$out/markers.txt"
