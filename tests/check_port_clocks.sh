#!/bin/sh
# ------------------------------------------------------------------
# check_port_clocks.sh: the port clock check fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_port_clocks.sh SLICE_DATABASE [CORNER]
# The database must hold the slice's clock tree. Its output port registers
# must stand within the allowance, and the same database with one of them
# clocked straight from the clock port must fail on exactly that rule.

set -u
database=$1
corner=${2:-ss}
log=$(dirname "$database")/check_port_clocks.case.log
check="openroad -no_init -no_splash -threads 3 -exit scripts/check_port_clocks.tcl"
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

LEVEL=mvu_slice CHECK_CORNER=$corner CHECK_DB=$database CHECK_EDIT= $check > "$log.good" 2>&1
expect "tree found" grep -q "^check_port_clocks tree           pass" "$log.good"
expect "output registers pass" grep -q "^check_port_clocks outputs clk    pass" "$log.good"
expect "input registers measured" grep -q "^check_port_clocks inputs clk     .* registers  min" "$log.good"

LEVEL=mvu_slice CHECK_CORNER=$corner CHECK_DB=$database CHECK_EDIT=tests/cases/port_clocks/early_register.tcl \
    $check > "$log.bad" 2>&1
status=$?
expect "early register exits non-zero" test $status -ne 0
expect "early register fails outputs" grep -q "^check_port_clocks outputs clk    FAIL" "$log.bad"
expect "one register outside" grep -q "^check_port_clocks  *1 outside the allowance, worst col_rd_out" "$log.bad"

LEVEL=mvu_slice CHECK_CORNER=typical CHECK_DB=$database $check > "$log.corner" 2>&1
status=$?
expect "unknown corner exits non-zero" test $status -ne 0
expect "unknown corner fails" grep -q "^check_port_clocks: FAIL, corner typical" "$log.corner"

echo "$passed passed, $failed failed"
test $failed -eq 0
