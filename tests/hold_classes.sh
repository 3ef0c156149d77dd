#!/bin/sh
# ------------------------------------------------------------------
# hold_classes.sh: the hold buffer classes fail on bad databases
# ------------------------------------------------------------------
#
# Usage: tests/hold_classes.sh CLOCK_DATABASE EARLY_DATABASE
# The clock tree database must give a table whose total matches the layout
# check. A missing or unreadable database, and a database from before the
# tree (no hold buffers, so no count to match), must fail.

set -u
clock_database=$1
early_database=$2
logs=$(mktemp -d "${TMPDIR:-/tmp}/hold_classes.XXXXXX")
script="openroad -no_init -no_splash -threads 2 -exit scripts/hold_classes.tcl"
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

# Clock tree database
LEVEL=mvu_slice CHECK_DB=$clock_database $script > "$logs/clock.log" 2>&1
status=$?
expect "clock database exits zero" test $status -eq 0
expect "clock database passes" grep -q "^hold_classes: PASS" "$logs/clock.log"

# Missing database
LEVEL=mvu_slice CHECK_DB=$logs/none.odb $script > "$logs/missing.log" 2>&1
status=$?
expect "missing database exits non-zero" test $status -ne 0
expect "missing database fails" grep -q "^hold_classes: FAIL, no database" "$logs/missing.log"

# Unreadable database
printf 'no database\n' > "$logs/unreadable.odb"
LEVEL=mvu_slice CHECK_DB=$logs/unreadable.odb $script > "$logs/unreadable.log" 2>&1
status=$?
expect "unreadable database exits non-zero" test $status -ne 0
expect "unreadable database fails" grep -q "^hold_classes: FAIL, .* cannot be read" "$logs/unreadable.log"

# Database without hold buffers
LEVEL=mvu_slice CHECK_DB=$early_database $script > "$logs/early.log" 2>&1
status=$?
expect "early database exits non-zero" test $status -ne 0
expect "early database fails the total" grep -q "^hold_classes: FAIL, the layout check counts no hold buffers" "$logs/early.log"

echo "$passed passed, $failed failed, logs in $logs"
test $failed -eq 0
