#!/bin/sh
# ------------------------------------------------------------------
# clock_leaves.sh: a clock leaf over its span is found and split
# ------------------------------------------------------------------
#
# Usage: tests/clock_leaves.sh [SCRIPT]
# SCRIPT, or else $CLOCK_LEAVES, or else flow/clock_leaves.tcl, is run on
# tests/cases/clock_leaves/leaf.v, where one leaf buffer drives two groups of
# registers about 126 um apart, and another drives two clock gates 110 um
# apart. Its check must find the first leaf and not the second, whose gates
# lead subtrees of their own; its split must leave every register within the
# span at its depth in the tree, and the gates on their net. Needs
# build/platform (make platform).

set -u
script=${1:-${CLOCK_LEAVES:-flow/clock_leaves.tcl}}
build=build/clock-leaves-test
log=$build/check.log

if [ ! -f build/platform/platform.tcl ]; then
    echo "FAIL no build/platform/platform.tcl, run make platform"
    exit 1
fi
if [ ! -f "$script" ]; then
    echo "FAIL no script $script"
    exit 1
fi

mkdir -p "$build"
rm -f "$log" "$build/report.txt"
CLOCK_LEAVES=$script CLOCK_LEAVES_BUILD=$build \
    openroad -no_init -no_splash -threads 1 -exit tests/clock_leaves.tcl > "$log" 2>&1
status=$?

grep "^PASS\|^FAIL\|^clock_leaves" "$log"
if ! grep -q "^clock_leaves tests:" "$log"; then
    tail -20 "$log"
    echo "FAIL clock_leaves.tcl stopped early (status $status)"
    exit 1
fi
exit $status
