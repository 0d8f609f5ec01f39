#!/bin/sh
# check-antenna on three small layouts (scripts/antenna_test_gds.py): it must
# fail on the bare gate and on the gate whose diode joins only on Metal4, and
# pass on the gate whose diode joins on Metal1.
# Usage: check_antenna_selftest.sh OUT_DIR
set -u

out=$1

fail() {
    echo "check-antenna-selftest: FAIL, $*"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
python3 scripts/antenna_test_gds.py "$out" || fail "the test layouts could not be written"
for case in bare:1 late:1 joined:0; do
    name=${case%:*}
    expected=${case#*:}
    status=0
    sh scripts/check_antenna.sh "$out/$name.gds" antenna_test "$out/$name" > "$out/$name.log" 2>&1 || status=$?
    verdict=$(grep '^check-antenna:' "$out/$name.log" | tail -1)
    echo "check-antenna-selftest: $name.gds: $verdict"
    if [ "$expected" = 1 ]; then
        # A failure for another reason than the ratio does not count.
        [ $status -eq 1 ] && echo "$verdict" | grep -q 'nets over 220' || fail "$name.gds did not fail on its ratio"
    else
        [ $status -eq 0 ] || fail "$name.gds did not pass"
    fi
done
echo "check-antenna-selftest: PASS"
