#!/bin/sh
# ------------------------------------------------------------------
# check_scan_shift.sh: the scan shift check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_scan_shift.sh SLICE_NETLIST TOP_NETLIST [DIR]
# The slice netlist must pass the shift and the top netlist the trace.
# Copies with two scan inputs swapped between chains, with one chain cut
# open, with one flop's scan enable tied low, and with a top chain fed by a
# synchronizer must fail, each on its own rule, as must a missing netlist.

set -u
cd "$(dirname "$0")/.."
slice=$1
top=$2
work=${3:-build/mvu/scan_shift_test}
check=scripts/scan_shift.sh
passed=0
failed=0
mkdir -p "$work"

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

# Copy of a netlist with pins of named flops reconnected. Each edit is
# "instance pin net", where net may be "swap:instance" to exchange two
# flops' nets or "from:instance:pin" to take another instance's net.
edit() {
    python3 - "$1" "$2" "$3" << 'EOF'
import re
import sys

source, target, edits = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()


def pin_span(instance, pin):
    escaped = text.find(f"\\{instance} ")
    start = escaped if escaped >= 0 else text.index(f" {instance} (")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start, end)
    return match.start(1), match.end(1)


changes = []
for line in edits.strip().splitlines():
    instance, pin, *net = line.split()
    net = net[0] if net else ""
    first = pin_span(instance, pin)
    if net.startswith("swap:"):
        second = pin_span(net[5:], pin)
        changes += [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
    elif net.startswith("from:"):
        other, other_pin = net[5:].rsplit(":", 1)
        second = pin_span(other, other_pin)
        changes.append((first, text[second[0]:second[1]]))
    else:
        changes.append((first, net))
for (start, end), net in sorted(changes, reverse=True):
    text = text[:start] + net + text[end:]
open(target, "w").write(text)
EOF
}

# Flop at a position of a chain, from a good run's trace
flop() {
    awk -v bit=$2 -v position=$3 '$1 == bit && $2 == position { print $3 }' "$1/chain_flops.txt"
}

# Good slice netlist
$check -o "$work/good" mvu_slice "$slice" > "$work/good.log" 2>&1
status=$?
expect "good slice exits zero" test $status -eq 0
expect "good slice passes all 16 chains" test "$(grep -c '^SCAN [0-9].* PASS$' "$work/good.log")" -eq 16
expect "good slice reports its chains" grep -q "^SCAN_SHIFT PASS 16 chains" "$work/good.log"
[ -s "$work/good/chain_flops.txt" ] || { echo "$passed passed, $((failed + 1)) failed"; exit 1; }

# Two scan inputs swapped between chains 0 and 1
edit "$slice" "$work/swapped.v" "$(flop "$work/good" 0 100) SI swap:$(flop "$work/good" 1 50)"
$check -o "$work/swapped" mvu_slice "$work/swapped.v" > "$work/swapped.log" 2>&1
status=$?
expect "swapped scan inputs exit non-zero" test $status -ne 0
expect "chain 0 ends at the wrong output" grep -q "scan bit 0 .*: ends at scan_out\[1\]" "$work/swapped.log"
expect "chain 1 ends at the wrong output" grep -q "scan bit 1 .*: ends at scan_out\[0\]" "$work/swapped.log"

# Chain 5 cut open at its 20th flop
edit "$slice" "$work/open.v" "$(flop "$work/good" 5 20) SI "
$check -o "$work/open" mvu_slice "$work/open.v" > "$work/open.log" 2>&1
status=$?
behind=$(( $(grep -c '^5 ' "$work/good/chain_flops.txt") - 20 ))
total=$(wc -l < "$work/good/chain_flops.txt")
expect "open chain exits non-zero" test $status -ne 0
expect "open chain is found" grep -q "scan bit 5 .*: open after flop 20" "$work/open.log"
expect "chain count mismatch is found" grep -q "15 chains found on 16 scan bits" "$work/open.log"
expect "flops behind the cut are on no chain" grep -q "$behind of $total scan flops are on no chain" "$work/open.log"

# Scan enable of chain 9's 30th flop tied low: the trace passes and the
# shift must fail on that chain alone.
edit "$slice" "$work/enable.v" "$(flop "$work/good" 9 30) SE 1'b0"
$check -o "$work/enable" mvu_slice "$work/enable.v" > "$work/enable.log" 2>&1
status=$?
expect "cut scan enable exits non-zero" test $status -ne 0
expect "cut scan enable still traces" grep -q "16 chains traced" "$work/enable.log"
expect "chain 9 fails the shift" grep -q "^SCAN 9 .* FAIL$" "$work/enable.log"
expect "only chain 9 fails" grep -q "^SCAN_SHIFT FAIL 1 of 16 chains" "$work/enable.log"

# Top chain 3 fed from a synchronizer's first stage at its 11th flop. Only
# the top's trace runs here, because its shift takes minutes.
python3 scripts/scan_chains.py mvu "$work/top_good" "$top" "$slice" > "$work/top_good.log" 2>&1
status=$?
expect "good top traces its 76 chains" test $status -eq 0
expect "good top keeps synchronizers off the chains" grep -q "synchronizer flops [1-9].*: PASS" "$work/top_good.log"
sync=$(grep stage1 "$work/top_good/synchronizers.txt" | head -1)
edit "$top" "$work/synchronizer.v" "$(flop "$work/top_good" 3 10) SI from:${sync:-none}:QN"
$check -o "$work/synchronizer" mvu "$work/synchronizer.v" "$slice" > "$work/synchronizer.log" 2>&1
status=$?
expect "chain fed by a synchronizer exits non-zero" test $status -ne 0
expect "synchronizer feeding a chain is found" \
    grep -qF "synchronizer flop ${sync:-none} feeds a scan input" "$work/synchronizer.log"

# Missing netlist
$check -o "$work/missing" mvu_slice "$work/none.v" > "$work/missing.log" 2>&1
status=$?
expect "missing netlist exits non-zero" test $status -ne 0
expect "missing netlist is named" grep -q "missing netlist" "$work/missing.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
