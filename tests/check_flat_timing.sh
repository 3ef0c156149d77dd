#!/bin/sh
# ------------------------------------------------------------------
# check_flat_timing.sh: flat timing runs whole and fails as it should
# ------------------------------------------------------------------
#
# Usage: tests/check_flat_timing.sh SLICE_DATABASE TOP_DATABASE SLICE_VIEW FOLDER
# Netlists and estimated parasitics are written from the two databases into
# FOLDER. The flat run on them must link four slices from the netlist,
# annotate every loaded net and report each class of paths. Its slack is not
# judged here. The same run with the slice's SPEF cut in half must fail on
# parasitics, and one with a missing SPEF must fail at once.

set -u
slice_database=$1
top_database=$2
slice_view=$3
folder=$4
mkdir -p "$folder"
openroad="openroad -no_init -no_splash -threads 3 -exit"
flat="sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl"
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

# Test inputs
INPUT_DB=$slice_database INPUT_LIBS= INPUT_STEM=$folder/mvu_slice \
    $openroad tests/cases/flat_timing/estimated_inputs.tcl > "$folder/inputs.slice.log" 2>&1
INPUT_DB=$top_database INPUT_LIBS=$slice_view INPUT_STEM=$folder/mvu \
    $openroad tests/cases/flat_timing/estimated_inputs.tcl > "$folder/inputs.top.log" 2>&1
expect "inputs written" test -s "$folder/mvu.v" -a -s "$folder/mvu.spef" -a -s "$folder/mvu_slice.v" -a -s "$folder/mvu_slice.spef"

FLAT_TOP_NETLIST=$folder/mvu.v
FLAT_SLICE_NETLIST=$folder/mvu_slice.v
FLAT_TOP_SPEF=$folder/mvu.spef
FLAT_REPORTS=$folder
FLAT_CORNER=ss
FLAT_MODE=func
export FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_REPORTS FLAT_CORNER FLAT_MODE

# Whole inputs
FLAT_SLICE_SPEF=$folder/mvu_slice.spef $flat > "$folder/flat.whole.log" 2>&1
expect "four slices linked" grep -q "^flat_timing slices  *pass 4 instances" "$folder/flat.whole.log"
expect "loaded nets annotated" grep -q "^flat_timing parasitics  *pass" "$folder/flat.whole.log"
expect "setup measured" grep -q "^flat_timing setup  *\(pass\|FAIL\) WNS" "$folder/flat.whole.log"
expect "hold into slices measured" grep -q "^flat_timing hold into slices  *worst" "$folder/flat.whole.log"
expect "hold out of slices measured" grep -q "^flat_timing hold out of slices  *worst" "$folder/flat.whole.log"
expect "verdict given" grep -q "^flat_timing: \(PASS\|FAIL, [0-9]* rules failed\)" "$folder/flat.whole.log"

# Shift mode, where the clock gates' test enables are released so that
# the registers behind them are timed
FLAT_SLICE_SPEF=$folder/mvu_slice.spef FLAT_MODE=shift $flat > "$folder/flat.shift.log" 2>&1
expect "shift gates released" grep -q "^flat_timing test_enables  *[1-9][0-9]* clock gate test enables set to 0" "$folder/flat.shift.log"
expect "shift registers clocked" grep -q "^flat_timing clocked  *0 register clock pins without a clock" "$folder/flat.shift.log"
expect "shift hold inside slices measured" grep -q "^flat_timing hold inside slices  *worst" "$folder/flat.shift.log"
expect "shift verdict given" grep -q "^flat_timing: \(PASS\|FAIL, [0-9]* rules failed\)" "$folder/flat.shift.log"

# Slice parasitics cut in half, at a net boundary
nets=$(grep -c '^\*D_NET' "$folder/mvu_slice.spef")
awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' "$folder/mvu_slice.spef" > "$folder/mvu_slice.cut.spef"
FLAT_SLICE_SPEF=$folder/mvu_slice.cut.spef $flat > "$folder/flat.cut.log" 2>&1
status=$?
expect "cut parasitics exit non-zero" test $status -ne 0
expect "cut parasitics fail" grep -q "^flat_timing parasitics  *FAIL" "$folder/flat.cut.log"

# Missing parasitics
FLAT_SLICE_SPEF=$folder/none.spef $flat > "$folder/flat.missing.log" 2>&1
status=$?
expect "missing file exits non-zero" test $status -ne 0
expect "missing file fails" grep -q "^flat_timing: FAIL, no file" "$folder/flat.missing.log"

echo "$passed passed, $failed failed"
test $failed -eq 0
