#!/bin/sh
# ------------------------------------------------------------------
# run_repair.sh: one repair or ECO stage, started again from its input
# database when the detailed route stops on a pin without access point
# ------------------------------------------------------------------
# Usage: flow/run_repair.sh FROM TO OPENROAD-COMMAND...
# flow/repair.tcl adds each such pin (DRT-1231) to reports/TO.unreachable and
# fails; the next attempt removes the wires of those pins' nets before its
# detailed route. The stage fails when an attempt fails for another reason,
# or after five attempts. Each failed attempt's log is kept as TO.attemptN.log.
set -u
from=$1 to=$2
shift 2
log=$BUILD_DIR/$to.log
pins=$BUILD_DIR/reports/$to.unreachable
mkdir -p "$BUILD_DIR/reports"
rm -f "$pins" "$BUILD_DIR"/$to.attempt*.log
attempt=1
while :; do
    before=$(cat "$pins" 2>/dev/null | wc -l)
    if REPAIR_FROM=$from REPAIR_TO=$to "$@" flow/repair.tcl > "$log" 2>&1; then
        exit 0
    fi
    after=$(cat "$pins" 2>/dev/null | wc -l)
    if [ "$after" -le "$before" ] || [ "$attempt" -ge 5 ]; then
        tail -20 "$log"
        exit 1
    fi
    echo "run_repair: $to attempt $attempt stopped on DRT-1231 at $(tail -1 "$pins"); starting again"
    mv "$log" "$BUILD_DIR/$to.attempt$attempt.log"
    attempt=$((attempt + 1))
done
