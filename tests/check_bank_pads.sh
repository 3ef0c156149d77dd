#!/bin/sh
# ------------------------------------------------------------------
# check_bank_pads.sh: the bank pad check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_bank_pads.sh [MARKERS TOP_DEF SLICE_DEF]

set -u
cd "$(dirname "$0")/.."
markers=${1:-build/signoff/mvu/drc/violations.txt}
top_def=${2:-build/mvu/final.def}
slice_def=${3:-build/mvu_slice/final.def}
mkdir -p build/bank_pads_test
work=$(mktemp -d build/bank_pads_test/run.XXXXXX)
trap 'rm -rf "$work"' EXIT
check="python3 scripts/check_bank_pads.py"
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

run() {
    log=$1
    shift
    $check "$@" > "$work/$log" 2>&1
    echo $? > "$work/$log.status"
}

status() {
    cat "$work/$1.status"
}

# Recorded report
run good.log --markers "$markers" --top-def "$top_def" --slice-def "$slice_def"
expect "recorded report exits zero" test "$(status good.log)" -eq 0
expect "recorded report passes" grep -q "^check_bank_pads: PASS" "$work/good.log"

# One marker 5 um north of its pad
awk '$1 == "M4.W.3" && !moved { $3 += 5; $5 += 5; moved = 1 } { print }' "$markers" > "$work/moved.txt"
run moved.log --markers "$work/moved.txt" --top-def "$top_def" --slice-def "$slice_def"
expect "moved marker exits non-zero" test "$(status moved.log)" -ne 0
expect "moved marker fails alone" test "$(grep -c 'lies on no bank M4 pin' "$work/moved.log")" -eq 1

# Report without the rule
grep -v "^M4\.W\.3 " "$markers" > "$work/none.txt"
run none.log --markers "$work/none.txt" --top-def "$top_def" --slice-def "$slice_def"
expect "report without the rule exits non-zero" test "$(status none.log)" -ne 0
expect "report without the rule fails" grep -q "^check_bank_pads: FAIL, .* no M4.W.3 marker, nothing to show" "$work/none.log"

# Marker line cut short
sed '1s/ [^ ]*$//' "$markers" > "$work/short.txt"
run short.log --markers "$work/short.txt" --top-def "$top_def" --slice-def "$slice_def"
expect "short line exits non-zero" test "$(status short.log)" -ne 0
expect "short line fails" grep -q "^check_bank_pads: FAIL, line 1 of .* is not RULE" "$work/short.log"

# Marker of another rule
cat "$markers" > "$work/other.txt"
awk '$1 == "M4.W.3" && !copied { $1 = "M2.S.1"; print; copied = 1 }' "$markers" >> "$work/other.txt"
run other.log --markers "$work/other.txt" --top-def "$top_def" --slice-def "$slice_def"
expect "other rule exits non-zero" test "$(status other.log)" -ne 0
expect "other rule fails alone" test "$(grep -c 'which this check does not stand in for' "$work/other.log")" -eq 1

# Missing DEF
run missing.log --markers "$markers" --top-def "$work/absent.def" --slice-def "$slice_def"
expect "missing DEF exits non-zero" test "$(status missing.log)" -ne 0
expect "missing DEF fails" grep -q "^check_bank_pads: FAIL, cannot read .*absent.def" "$work/missing.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
