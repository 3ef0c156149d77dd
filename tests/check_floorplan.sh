#!/bin/sh
# ------------------------------------------------------------------
# check_floorplan.sh: the floorplan check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_floorplan.sh DATABASE
# The placed slice must pass, and the same database with a bank turned away
# from the lanes and a cell in its halo must fail on exactly those rules.

set -u
database=$1
log=$(dirname "$database")/check_floorplan.case.log
check="openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl"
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

LEVEL=mvu_slice CHECK_DB=$database CHECK_EDIT= $check > "$log.good" 2>&1
expect "placed slice passes" grep -q "^check_floorplan: all rules passed" "$log.good"

LEVEL=mvu_slice CHECK_DB=$database CHECK_EDIT=tests/cases/floorplan/bank_turned.tcl $check > "$log.bad" 2>&1
status=$?
expect "turned bank exits non-zero" test $status -ne 0
expect "turned bank fails orientation" grep -q "^check_floorplan orientation  FAIL" "$log.bad"
expect "cell in halo fails keep-outs" grep -q "^check_floorplan keepouts     FAIL" "$log.bad"
expect "other rules still pass" test "$(grep -c '^check_floorplan .* FAIL' "$log.bad")" -eq 2

echo "$passed passed, $failed failed"
test $failed -eq 0
