#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh: scan shift simulation through every chain
# ------------------------------------------------------------------
#
# Usage: scripts/scan_shift.sh [-o DIR] mvu_slice SLICE_NETLIST
#        scripts/scan_shift.sh [-o DIR] mvu TOP_NETLIST SLICE_NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

output=
if [ "${1:-}" = "-o" ]; then
    output=$2
    shift 2
fi
if [ $# -lt 2 ]; then
    echo "usage: $0 [-o DIR] LEVEL NETLIST [SLICE_NETLIST]" >&2
    exit 2
fi
level=$1
shift
netlists=("$@")
output=${output:-build/$level/scan_shift}

case $level in
    mvu_slice) count=1 ;;
    mvu)       count=2 ;;
    *)         echo "scan_shift: unknown level $level" >&2; exit 2 ;;
esac
if [ ${#netlists[@]} -ne $count ]; then
    echo "scan_shift: $level needs $count netlists, got ${#netlists[@]}" >&2
    exit 2
fi
for file in "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
        echo "scan_shift: FAIL missing netlist $file" >&2
        exit 1
    fi
done
for tool in iverilog vvp tclsh python3; do
    command -v $tool > /dev/null || { echo "scan_shift: FAIL $tool not found" >&2; exit 1; }
done

start=$(date +%s)
mkdir -p "$output"
rm -rf "$output/cells"
for file in trace.log build.log sim.log chains.txt chain_flops.txt scan_sizes.svh scan_chains.svh scan_dut.svh \
            scan.vvp; do
    rm -f "$output/$file"
done

# Chains from the netlist
python3 scripts/scan_chains.py $level "$output" "${netlists[@]}" 2>&1 | tee "$output/trace.log"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    [ -s "$output/chains.txt" ] && cat "$output/chains.txt"
    echo "scan_shift: FAIL $level, chain trace failed, nothing simulated"
    exit 1
fi

# Bench
# The kit's models give notes on their specify blocks, which Icarus skips.
iverilog -g2012 -s mvu_scan_tb -I "$output" -o "$output/scan.vvp" \
    tb/mvu_scan_tb.sv "$output"/cells/*.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
    "${netlists[@]}" > "$output/build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v "sorry: ifnone" "$output/build.log" | tail -20
    echo "scan_shift: FAIL $level, bench did not build"
    exit 1
fi

# Shift
vvp -n "$output/scan.vvp" > "$output/sim.log" 2>&1
status=$?
grep "^SCAN" "$output/sim.log"
verdict=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$output/sim.log" | tail -1)
echo "scan_shift: $level in $(( $(date +%s) - start )) s, logs in $output"
if [ $status -ne 0 ] || [[ "$verdict" != "SCAN_SHIFT PASS"* ]]; then
    echo "scan_shift: FAIL $level"
    exit 1
fi
echo "scan_shift: PASS $level"
