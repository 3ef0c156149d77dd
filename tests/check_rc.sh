#!/bin/sh
# ------------------------------------------------------------------
# check_rc.sh: the layer RC check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_rc.sh ROUTED_DATABASE FOLDER
# With the fitted layer RC, every net over 20 um must be judged, each rule
# must give its figure and the verdict must follow the rules. Halved wire
# capacitance must fail on capacitance, far below the fitted share, and
# tenfold wire resistance on slack alone, with the fitted share unchanged. A
# missing database must fail at once. Each whole run takes a few minutes.

set -u
database=$1
folder=$2
mkdir -p "$folder"
check="openroad -no_init -no_splash -threads 4 -exit scripts/check_rc.tcl"
export LEVEL=${LEVEL:-mvu_slice} BUILD_DIR=$folder THREADS=4
passed=0
failed=0

expect() {
    name=$1
    shift
    if "$@"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

share() {
    sed -n 's/^check_rc capacitance *[a-zA-Z]* \([0-9.]*\)% .*/\1/p' "$1"
}

# Fitted values
RC_DB=$database RC_FILE=flow/layer_rc.tcl $check > "$folder/check_rc.good.log" 2>&1
status=$?
rules=$(grep -c '^check_rc \(nets\|capacitance\|wns\) *\(pass\|FAIL\)' "$folder/check_rc.good.log")
misses=$(grep -c '^check_rc [a-z]* *FAIL' "$folder/check_rc.good.log")
fitted=$(share "$folder/check_rc.good.log")
echo "fitted values: $misses of $rules rules missed, $fitted% of nets within 10%"
expect "fitted values judge every rule" test "$rules" -eq 3
expect "fitted values judge every net" grep -q "^check_rc nets *pass" "$folder/check_rc.good.log"
expect "fitted values meet slack" grep -q "^check_rc wns *pass" "$folder/check_rc.good.log"
if [ "$misses" -eq 0 ]; then
    expect "verdict follows the rules" sh -c "test $status -eq 0 && grep -q '^check_rc: PASS' '$folder/check_rc.good.log'"
else
    expect "verdict follows the rules" sh -c "test $status -ne 0 && grep -q '^check_rc: FAIL, $misses rules failed' '$folder/check_rc.good.log'"
fi

# Halved capacitance
RC_DB=$database RC_FILE=tests/cases/check_rc/half_capacitance.tcl $check > "$folder/check_rc.half.log" 2>&1
status=$?
halved=$(share "$folder/check_rc.half.log")
expect "halved capacitance exits non-zero" test $status -ne 0
expect "halved capacitance fails capacitance" grep -q "^check_rc capacitance *FAIL" "$folder/check_rc.half.log"
expect "halved capacitance falls far below the fit" python3 -c "import sys; sys.exit(not float('$halved') < float('$fitted') - 30)"

# Tenfold resistance
RC_DB=$database RC_FILE=tests/cases/check_rc/tenfold_resistance.tcl $check > "$folder/check_rc.tenfold.log" 2>&1
status=$?
expect "tenfold resistance exits non-zero" test $status -ne 0
expect "tenfold resistance fails slack" grep -q "^check_rc wns *FAIL" "$folder/check_rc.tenfold.log"
expect "tenfold resistance keeps the fitted share" test "$(share "$folder/check_rc.tenfold.log")" = "$fitted"

# Missing database
RC_DB=$folder/none.odb $check > "$folder/check_rc.missing.log" 2>&1
status=$?
expect "missing database exits non-zero" test $status -ne 0
expect "missing database fails" grep -q "^check_rc: FAIL, no file" "$folder/check_rc.missing.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
