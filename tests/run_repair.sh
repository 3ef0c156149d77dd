#!/bin/sh
# ------------------------------------------------------------------
# run_repair.sh: the repair stage's restart on DRT-1231 behaves as it should
# ------------------------------------------------------------------
#
# Usage: tests/run_repair.sh SCRATCH_FOLDER
# A stand-in for openroad fails the way flow/repair.tcl does on DRT-1231 (it
# adds the pin to reports/TO.unreachable and fails) a given number of times
# and then succeeds. The wrapper must start again after each such stop, pass
# the stand-in the pins found so far, and keep each failed attempt's log. It
# must fail at once on any other failure, and after five stops.

set -u
scratch=$1
rm -rf "$scratch"
mkdir -p "$scratch/reports"
fake=$scratch/fake_openroad
cat > "$fake" <<'FAKE'
#!/bin/sh
# Called as: fake_openroad flow/repair.tcl, with STOPS and MODE in the environment
pins=$BUILD_DIR/reports/$REPAIR_TO.unreachable
count=$(cat "$pins" 2>/dev/null | wc -l)
echo "fake: from $REPAIR_FROM to $REPAIR_TO, $count pins known"
if [ "$MODE" = other ]; then echo "fake: ERROR other"; exit 1; fi
if [ "$count" -lt "$STOPS" ]; then
    echo "u_cell_$count/SE" >> "$pins"
    echo "[ERROR DRT-1231] Pin u_cell_$count/SE does not have access point"
    exit 1
fi
exit 0
FAKE
chmod +x "$fake"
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
run() { BUILD_DIR=$scratch STOPS=$1 MODE=$2 flow/run_repair.sh repair eco "$fake" > "$scratch/out.txt" 2>&1; }

run 0 dri
expect "no stop: one attempt, passes" test $? -eq 0 -a ! -e "$scratch/eco.attempt1.log"
run 2 dri
status=$?
expect "two stops: passes on the third attempt" test $status -eq 0
expect "two stops: both pins known to the last attempt" grep -q "2 pins known" "$scratch/eco.log"
expect "two stops: failed attempts' logs kept" test -e "$scratch/eco.attempt1.log" -a -e "$scratch/eco.attempt2.log" -a ! -e "$scratch/eco.attempt3.log"
run 0 other
expect "other failure: fails" test $? -ne 0
expect "other failure: no second attempt" test ! -e "$scratch/eco.attempt1.log"
run 9 dri
expect "nine stops: fails after five attempts" test $? -ne 0 -a -e "$scratch/eco.attempt4.log" -a ! -e "$scratch/eco.attempt5.log"
# A stale pin list of an earlier run is not carried over.
echo "u_stale/SE" > "$scratch/reports/eco.unreachable"
run 0 dri
expect "stale pin list cleared" grep -q "0 pins known" "$scratch/eco.log"

echo "run_repair tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
