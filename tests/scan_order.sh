#!/bin/sh
# ------------------------------------------------------------------
# scan_order.sh: scan re-ordering keeps every logic load's flop
# ------------------------------------------------------------------
#
# Usage: tests/scan_order.sh [SCRIPT]
# SCRIPT, or else $SCAN_ORDER, or else flow/scan_order.tcl, re-orders the
# chain of tests/cases/scan_order/chain.v by clock leaf. Its last flop's scan-out
# path forks to logic after two buffers, and that logic must stay on the
# flop. Needs build/platform (make platform).

set -u
script=${1:-${SCAN_ORDER:-flow/scan_order.tcl}}
build=build/scan-order-test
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
SCAN_ORDER=$script SCAN_ORDER_BUILD=$build \
    openroad -no_init -no_splash -threads 1 -exit tests/scan_order.tcl > "$log" 2>&1
status=$?

grep "^PASS\|^FAIL\|^scan_order" "$log"
if ! grep -q "^scan_order tests:" "$log"; then
    tail -20 "$log"
    echo "FAIL scan_order.tcl stopped early (status $status)"
    exit 1
fi
exit $status
