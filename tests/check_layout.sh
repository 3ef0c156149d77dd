#!/bin/sh
# ------------------------------------------------------------------
# check_layout.sh: the layout check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_layout.sh SLICE_DATABASE TOP_DATABASE
# The slice database must pass every rule, and the same database with surplus
# hold buffers and SLVT cells must fail on exactly those rules. The top's
# channels must pass, and fail with a slice moved or missing.

set -u
slice_database=$1
top_database=$2
log=$(dirname "$slice_database")/check_layout.case.log
check="openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl"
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

# Slice
LEVEL=mvu_slice CHECK_DB=$slice_database CHECK_EDIT= $check > "$log.slice" 2>&1
expect "slice passes" grep -q "^check_layout: PASS" "$log.slice"

LEVEL=mvu_slice CHECK_DB=$slice_database CHECK_EDIT=tests/cases/layout/slice_overgrown.tcl $check > "$log.overgrown" 2>&1
status=$?
expect "overgrown slice exits non-zero" test $status -ne 0
expect "overgrown slice fails utilization" grep -q "^check_layout utilization  FAIL" "$log.overgrown"
expect "overgrown slice fails flavours" grep -q "^check_layout flavours     FAIL" "$log.overgrown"
expect "overgrown slice fails hold buffers" grep -q "^check_layout hold_buffers FAIL" "$log.overgrown"

# Top
LEVEL=mvu CHECK_DB=$top_database CHECK_EDIT= $check > "$log.top" 2>&1
expect "top channels pass" grep -q "^check_layout channels     pass" "$log.top"

LEVEL=mvu CHECK_DB=$top_database CHECK_EDIT=tests/cases/layout/top_wide_channel.tcl $check > "$log.wide" 2>&1
status=$?
expect "wide channel exits non-zero" test $status -ne 0
expect "wide channel fails channels" grep -q "^check_layout channels     FAIL.*u_slice0-u_slice1 is 12.9" "$log.wide"
expect "facing macro is a channel" grep -q "^check_layout channels     FAIL.*u_slice1-u_const.u_buf0.u_macro is 23.8" "$log.wide"

LEVEL=mvu CHECK_DB=$top_database CHECK_EDIT=tests/cases/layout/top_three_slices.tcl $check > "$log.three" 2>&1
status=$?
expect "three slices exit non-zero" test $status -ne 0
expect "three slices fail channels" grep -q "^check_layout channels     FAIL.*3 slice instances found" "$log.three"

# Missing database
LEVEL=mvu_slice CHECK_DB=$log.none $check > "$log.missing" 2>&1
status=$?
expect "missing database exits non-zero" test $status -ne 0
expect "missing database fails" grep -q "^check_layout: FAIL, no database" "$log.missing"

echo "$passed passed, $failed failed"
test $failed -eq 0
