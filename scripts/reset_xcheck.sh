#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_xcheck.sh: four-state reset simulation in Icarus
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/reset_xcheck.sh [build folder]
build=${1:-build/xcheck}
mkdir -p $build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/mvu.json"))["files"]))')

iverilog -g2012 -o $build/xcheck.vvp -s mvu_xcheck_tb \
    tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
    $rtl tb/mvu_xcheck_tb.sv > $build/build.log 2>&1 || { tail -20 $build/build.log; exit 1; }

# The three release orders and the three resets from a running unit must
# pass, and an unknown core reset (order 3) must fail.
passed=0
failed=0
for order in 0 1 2 3 4 5 6; do
    vvp -n $build/xcheck.vvp +order=$order > $build/order$order.log 2>&1 || true
    verdict=$(grep -E "^XCHECK (PASS|FAIL)" $build/order$order.log | tail -1 || true)
    echo "order $order: ${verdict:-no verdict}"
    if [ $order -ne 3 ]; then
        expected="XCHECK PASS"
    else
        expected="XCHECK FAIL"
    fi
    if [[ "$verdict" == "$expected"* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
