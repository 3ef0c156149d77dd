#!/bin/sh
# ------------------------------------------------------------------
# check_bank_pads.sh: the bank pad check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_bank_pads.sh [MARKERS TOP_DEF SLICE_DEF REPORT BANK_LEF]

set -u
cd "$(dirname "$0")/.."
markers=${1:-build/signoff/mvu/drc/violations.txt}
top_def=${2:-build/mvu/final.def}
slice_def=${3:-build/mvu_slice/final.def}
report=${4:-build/signoff/mvu/report.json}
bank_lef=${5:-build/platform/lef/fakeram_256x64.lef}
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
    $check --markers "$2" --report "$3" --top-def "$4" --slice-def "$slice_def" --bank-lef "$bank_lef" \
        > "$work/$log" 2>&1
    echo $? > "$work/$log.status"
}

status() {
    cat "$work/$1.status"
}

# The Python lines edit the recorded report as report, its drc check as drc.
report_copy() {
    python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
drc = report['checks']['drc']
$2
json.dump(report, open(sys.argv[2], 'w'), indent=1)
" "$report" "$work/$1"
}

raise_stock='
for figures in (drc["figures"], report["figures"]):
    if isinstance(figures.get("drc_stock_markers"), dict):
        figures["drc_stock_markers"]["value"] += 1
    elif "drc_stock_markers" in figures:
        figures["drc_stock_markers"] += 1'

# ------------------------------------------------------------------
# Recorded report
# ------------------------------------------------------------------

run good.log "$markers" "$report" "$top_def"
expect "recorded report exits zero" test "$(status good.log)" -eq 0
expect "recorded report passes" grep -q "^check_bank_pads: PASS" "$work/good.log"

# ------------------------------------------------------------------
# Stood-in rule
# ------------------------------------------------------------------

# One marker 5 um north of its pad
awk '$1 == "M4.W.3" && !moved { $3 += 5; $5 += 5; moved = 1 } { print }' "$markers" > "$work/moved.txt"
run moved.log "$work/moved.txt" "$report" "$top_def"
expect "moved marker exits non-zero" test "$(status moved.log)" -ne 0
expect "moved marker fails alone" test "$(grep -c 'lies on no bank M4 pin' "$work/moved.log")" -eq 1

# Neither file nor report holds the rule
grep -v "^M4\.W\.3 " "$markers" > "$work/none.txt"
report_copy none.json 'drc["items"] = [item for item in drc["items"] if item["name"] != "rule/M4.W.3"]'
run none.log "$work/none.txt" "$work/none.json" "$top_def"
expect "no marker of the rule exits non-zero" test "$(status none.log)" -ne 0
expect "no marker of the rule fails" grep -q "^check_bank_pads: FAIL, .* no M4.W.3 marker, nothing to show" "$work/none.log"

# One marker fewer than the report counts
awk '$1 == "M4.W.3" && !dropped { dropped = 1; next } { print }' "$markers" > "$work/fewer.txt"
run fewer.log "$work/fewer.txt" "$report" "$top_def"
expect "marker count off exits non-zero" test "$(status fewer.log)" -ne 0
expect "marker count off fails" grep -q "^check_bank_pads: FAIL, .* M4.W.3 markers, .* counts " "$work/fewer.log"

# Report without the rule's item
run unlisted.log "$markers" "$work/none.json" "$top_def"
expect "rule missing from the report exits non-zero" test "$(status unlisted.log)" -ne 0
expect "rule missing from the report fails" grep -q "^check_bank_pads: FAIL, .* has no item rule/M4.W.3" "$work/unlisted.log"

# ------------------------------------------------------------------
# Other rules
# ------------------------------------------------------------------

# Marker line cut short
sed '1s/ [^ ]*$//' "$markers" > "$work/short.txt"
run short.log "$work/short.txt" "$report" "$top_def"
expect "short line exits non-zero" test "$(status short.log)" -ne 0
expect "short line fails" grep -q "^check_bank_pads: FAIL, line 1 of .* is not RULE" "$work/short.log"

# Marker of a judged rule
cat "$markers" > "$work/judged.txt"
awk '$1 == "M4.W.3" && !copied { $1 = "M2.S.1"; print; copied = 1 }' "$markers" >> "$work/judged.txt"
report_copy judged.json 'drc["items"].append({"name": "rule/M2.S.1", "status": "fail",
    "text": "1 of M2 spacing at (1.00, 1.00) in mvu; stock blocks have none"})'
run judged.log "$work/judged.txt" "$work/judged.json" "$top_def"
expect "judged rule exits non-zero" test "$(status judged.log)" -ne 0
expect "judged rule fails on its item" grep -q "^check_bank_pads: FAIL, sign-off fails rule M2.S.1: 1 of " "$work/judged.log"
expect "judged rule fails on its marker" test "$(grep -c 'which sign-off judges' "$work/judged.log")" -eq 1

# Marker of an unjudged rule, counted by the report
cat "$markers" > "$work/unjudged.txt"
awk '$1 == "M4.W.3" && !copied { $1 = "GATE.ACTIVE.S.4"; print; copied = 1 }' "$markers" >> "$work/unjudged.txt"
report_copy unjudged.json "$raise_stock"
run unjudged.log "$work/unjudged.txt" "$work/unjudged.json" "$top_def"
expect "unjudged rule exits zero" test "$(status unjudged.log)" -eq 0
expect "unjudged rule is counted" grep -q "^check_bank_pads: PASS, .* unjudged in .*GATE.ACTIVE.S.4" "$work/unjudged.log"

# The same marker, not counted by the report
run uncounted.log "$work/unjudged.txt" "$report" "$top_def"
expect "uncounted marker exits non-zero" test "$(status uncounted.log)" -ne 0
expect "uncounted marker fails" grep -q "^check_bank_pads: FAIL, .* markers of unjudged rules, .* drc_stock_markers" "$work/uncounted.log"

# ------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------

# Stock figure in the top-level table alone
report_copy top_figure.json 'drc["figures"].pop("drc_stock_markers", None)'
run top_figure.log "$markers" "$work/top_figure.json" "$top_def"
expect "top-level stock figure exits zero" test "$(status top_figure.log)" -eq 0

# No stock figure
report_copy no_figure.json 'drc["figures"].pop("drc_stock_markers", None); report["figures"].pop("drc_stock_markers", None)'
run no_figure.log "$markers" "$work/no_figure.json" "$top_def"
expect "no stock figure exits non-zero" test "$(status no_figure.log)" -ne 0
expect "no stock figure fails" grep -q "^check_bank_pads: FAIL, .* gives no drc_stock_markers figure" "$work/no_figure.log"

# DRC not run
report_copy no_drc.json 'del report["checks"]["drc"]; report["not_run"].append("drc")'
run no_drc.log "$markers" "$work/no_drc.json" "$top_def"
expect "DRC not run exits non-zero" test "$(status no_drc.log)" -ne 0
expect "DRC not run fails" grep -q "^check_bank_pads: FAIL, .* holds no drc check" "$work/no_drc.log"

# Report not JSON
head -c 100 "$report" > "$work/cut.json"
run cut.log "$markers" "$work/cut.json" "$top_def"
expect "cut report exits non-zero" test "$(status cut.log)" -ne 0
expect "cut report fails" grep -q "^check_bank_pads: FAIL, .*cut.json is not JSON" "$work/cut.log"

# Missing report
run no_report.log "$markers" "$work/absent.json" "$top_def"
expect "missing report exits non-zero" test "$(status no_report.log)" -ne 0
expect "missing report fails" grep -q "^check_bank_pads: FAIL, cannot read .*absent.json" "$work/no_report.log"

# ------------------------------------------------------------------
# Layout inputs
# ------------------------------------------------------------------

# Missing DEF
run missing.log "$markers" "$report" "$work/absent.def"
expect "missing DEF exits non-zero" test "$(status missing.log)" -ne 0
expect "missing DEF fails" grep -q "^check_bank_pads: FAIL, cannot read .*absent.def" "$work/missing.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
