#!/bin/sh
# ------------------------------------------------------------------
# check_margins.sh: the stage margin check passes and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_margins.sh
# Stage summaries at their margins with sign-off above every floor must
# pass. Sign-off slack below one stage's floor, stages short of their
# margins, a missing stage summary, a summary without its slack, a report without its slack figure
# and a table without margins must each fail.

set -u
cases=tests/cases/check_margins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="python3 scripts/check_margins.py mvu_slice"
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

# Stages closed to their margins, sign-off above every floor
run good.log --reports $cases/reports_closed --signoff $cases/signoff_closed.json --margins $cases/margins.tcl
expect "closed run exits zero" test "$(status good.log)" -eq 0
expect "closed run passes" grep -q "^check_margins: PASS, 4 stages" "$work/good.log"
expect "every stage judged" test "$(grep -c '^check_margins [a-z_]* *pass stage' "$work/good.log")" -eq 4

# Sign-off slack below the placement stage's floor alone
run late.log --reports $cases/reports_closed --signoff $cases/signoff_closed_late.json --margins $cases/margins.tcl
expect "late sign-off exits non-zero" test "$(status late.log)" -ne 0
expect "late sign-off fails placement" grep -q "^check_margins place *FAIL.*sign-off 1.0 ps short" "$work/late.log"
expect "late sign-off fails one stage" test "$(grep -c '^check_margins [a-z_]* *FAIL stage' "$work/late.log")" -eq 1

# Recorded run whose stages end short of their margins, though sign-off
# holds every floor
run short.log --reports $cases/reports --signoff $cases/signoff.json --margins $cases/margins.tcl
expect "short stages exit non-zero" test "$(status short.log)" -ne 0
expect "short stages fail all four" test "$(grep -c '^check_margins [a-z_]* *FAIL stage.*short of its margin, sign-off holds' "$work/short.log")" -eq 4

# Missing stage summary
mkdir -p "$work/reports"
cp $cases/reports/*.summary.txt "$work/reports/"
rm "$work/reports/global_route.summary.txt"
run missing.log --reports "$work/reports" --signoff $cases/signoff.json --margins $cases/margins.tcl
expect "missing summary exits non-zero" test "$(status missing.log)" -ne 0
expect "missing summary fails" grep -q "^check_margins: FAIL, no file .*global_route.summary.txt" "$work/missing.log"

# Summary without its setup slack
cp $cases/reports/global_route.summary.txt "$work/reports/"
sed -i 's/setup slack/setup/' "$work/reports/route.summary.txt"
run figure.log --reports "$work/reports" --signoff $cases/signoff.json --margins $cases/margins.tcl
expect "summary without slack exits non-zero" test "$(status figure.log)" -ne 0
expect "summary without slack fails" grep -q "^check_margins: FAIL, .*route.summary.txt gives no setup slack" "$work/figure.log"

# Report without its slack figure
run partial.log --reports $cases/reports --signoff $cases/signoff_partial.json --margins $cases/margins.tcl
expect "report without slack exits non-zero" test "$(status partial.log)" -ne 0
expect "report without slack fails" grep -q "^check_margins: FAIL, .* gives no setup_slack_ns figure" "$work/partial.log"

# Table without margins and missing report
grep -v "margin(" $cases/margins.tcl > "$work/setup.tcl"
run table.log --reports $cases/reports --signoff "$work/none.json" --margins "$work/setup.tcl"
expect "empty table exits non-zero" test "$(status table.log)" -ne 0
expect "empty table fails" grep -q "^check_margins: FAIL, .*setup.tcl sets no stage_margin" "$work/table.log"
expect "missing report fails" grep -q "^check_margins: FAIL, no file .*none.json" "$work/table.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
