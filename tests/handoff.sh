#!/bin/sh
# ------------------------------------------------------------------
# handoff.sh: the hand-off fails on a missing view
# ------------------------------------------------------------------
#
# Usage: tests/handoff.sh SLICE_BUILD FOLDER
# SLICE_BUILD must hold a placed slice (place.odb). The manifest writer must
# pass on a whole set of stand-in views and fail on a missing SPEF, an empty
# or foreign Liberty, a changed slice abstract and a missing run name. The
# target must fail on a missing GDS before any views session starts. Run on
# the placed slice, it must write the slice's abstract and both Liberty
# models, then fail because the top's views cannot be written from it.

set -u
cd "$(dirname "$0")/.."
slice_build=$1
folder=$2
tab=$(printf '\t')
passed=0
failed=0
rm -rf "$folder"
mkdir -p "$folder"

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

# The lead's Makefile may already include the rules.
if grep -q "^include flow/handoff.mk" Makefile; then
    make="make --no-print-directory"
else
    make="make --no-print-directory -f Makefile -f flow/handoff.mk"
fi

# ------------------------------------------------------------------
# Stand-in views
# ------------------------------------------------------------------

# stand_in FOLDER LEVEL: the final files and views of a level
stand_in() {
    mkdir -p "$1/views"
    printf '\000\006\000\002\000\003' > "$1/final.gds"
    printf 'stand-in database\n' > "$1/final.odb"
    printf 'module %s (clk);\nendmodule\n' "$2" > "$1/final.v"
    printf 'VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\nEND %s\n' "$2" "$2" > "$1/views/$2.lef"
    for name in slow fast; do
        printf 'library (%s_%s) {\n  cell ("%s") {\n  }\n}\n' "$2" $name "$2" > "$1/views/$2_$name.lib"
    done
    for corner in ss ff; do
        printf '*SPEF "IEEE 1481-1998"\n*DESIGN "%s"\n' "$2" > "$1/views/$2.$corner.spef"
    done
}

# files SLICE TOP: the writer's file list, as the target gives it
files() {
    for level in mvu_slice mvu; do
        if [ $level = mvu_slice ]; then source=$1; else source=$2; fi
        echo "--file $level.gds $level gds - - $source/final.gds"
        echo "--file $level.lef $level lef - - $source/views/$level.lef"
        echo "--file ${level}_slow.lib $level liberty ss func $source/views/${level}_slow.lib"
        echo "--file ${level}_fast.lib $level liberty ff func $source/views/${level}_fast.lib"
        echo "--file $level.v $level netlist - - $source/final.v"
        echo "--file $level.ss.spef $level spef ss - $source/views/$level.ss.spef"
        echo "--file $level.ff.spef $level spef ff - $source/views/$level.ff.spef"
        echo "--file $level.func.sdc $level sdc - func constraints/$level.func.sdc"
        echo "--file $level.shift.sdc $level sdc - shift constraints/$level.shift.sdc"
    done
}

stand_in "$folder/slice" mvu_slice
stand_in "$folder/top" mvu
cp "$folder/slice/views/mvu_slice.lef" "$folder/new.lef"
write="python3 scripts/handoff.py write --out $folder/handoff"

# ------------------------------------------------------------------
# Manifest writer
# ------------------------------------------------------------------

# Whole set
$write --run test_run --same "$folder/slice/views/mvu_slice.lef" "$folder/new.lef" \
    $(files "$folder/slice" "$folder/top") > "$folder/whole.log" 2>&1
expect "whole set exits zero" test $? -eq 0
expect "whole set passes" grep -q "^handoff: PASS, 18 files of mvu, mvu_slice from run test_run" "$folder/whole.log"
expect "manifest lists every file" test "$(tail -n +2 "$folder/handoff/MANIFEST.tsv" | wc -l)" -eq 18
expect "manifest checksum matches" test "$(awk -F'\t' '$1 == "mvu.ff.spef" { print $6 }' "$folder/handoff/MANIFEST.tsv")" \
    = "$(sha256sum < "$folder/handoff/mvu.ff.spef" | cut -d' ' -f1)"
expect "manifest names run and commit" test "$(cut -f9,10 "$folder/handoff/MANIFEST.tsv" | sort -u | grep -c "^test_run$tab$(git rev-parse HEAD)\(-uncommitted\)\?$")" -eq 1
expect "Liberty row has corner and mode" grep -q "^mvu_slice_fast.lib${tab}mvu_slice${tab}liberty${tab}ff${tab}func$tab" "$folder/handoff/MANIFEST.tsv"

# Missing SPEF view, which also removes the previous hand-off
mv "$folder/top/views/mvu.ss.spef" "$folder/ss.spef"
$write --run test_run $(files "$folder/slice" "$folder/top") > "$folder/spef.log" 2>&1
expect "missing SPEF exits non-zero" test $? -ne 0
expect "missing SPEF fails" grep -q "^handoff: FAIL, mvu spef ss -: no file $folder/top/views/mvu.ss.spef" "$folder/spef.log"
expect "missing SPEF leaves no hand-off" test ! -e "$folder/handoff"
mv "$folder/ss.spef" "$folder/top/views/mvu.ss.spef"

# Empty and foreign Liberty models
: > "$folder/slice/views/mvu_slice_slow.lib"
sed 's/"mvu"/"mvu_slice"/' "$folder/top/views/mvu_slow.lib" > "$folder/top/views/mvu_fast.lib"
$write --run test_run $(files "$folder/slice" "$folder/top") > "$folder/liberty.log" 2>&1
expect "bad Liberty exits non-zero" test $? -ne 0
expect "empty Liberty fails" grep -q "^handoff: FAIL, mvu_slice liberty ss func: .*mvu_slice_slow.lib is empty" "$folder/liberty.log"
expect "foreign Liberty fails" grep -q "^handoff: FAIL, mvu liberty ff func: .*mvu_fast.lib is not a liberty view of mvu" "$folder/liberty.log"
stand_in "$folder/slice" mvu_slice
stand_in "$folder/top" mvu

# Slice abstract other than the database's
sed 's/CLASS BLOCK/CLASS RING/' "$folder/slice/views/mvu_slice.lef" > "$folder/new.lef"
$write --run test_run --same "$folder/slice/views/mvu_slice.lef" "$folder/new.lef" \
    $(files "$folder/slice" "$folder/top") > "$folder/abstract.log" 2>&1
expect "changed abstract exits non-zero" test $? -ne 0
expect "changed abstract fails" grep -q "^handoff: FAIL, .*mvu_slice.lef, on which the top was built, differs" "$folder/abstract.log"

# Missing run name
$write --run "" $(files "$folder/slice" "$folder/top") > "$folder/run.log" 2>&1
expect "missing run exits non-zero" test $? -ne 0
expect "missing run fails" grep -q "^handoff: FAIL, RUN is required" "$folder/run.log"

# ------------------------------------------------------------------
# Target
# ------------------------------------------------------------------

target="$make handoff THREADS=2 HANDOFF_DIR=$folder/handoff HANDOFF_WORK=$folder/work"

# Missing GDS, found before any views session
rm "$folder/slice/final.gds"
$target RUN=test_run HANDOFF_SLICE_DIR="$folder/slice" HANDOFF_TOP_DIR="$folder/top" > "$folder/gds.log" 2>&1
expect "missing GDS exits non-zero" test $? -ne 0
expect "missing GDS fails" grep -q "^handoff: FAIL, no file $folder/slice/final.gds" "$folder/gds.log"
expect "missing GDS starts no views session" test ! -e "$folder/work"

# Placed slice: its views are written, and the top's views cannot be
# written from a slice database.
for level in mvu_slice mvu; do
    stand_in "$folder/placed/$level" $level
    ln -s "$(realpath "$slice_build/place.odb")" "$folder/placed/$level/place.odb"
done
$target RUN=test_run HANDOFF_STAGE=place HANDOFF_SLICE_DIR="$folder/placed/mvu_slice" \
    HANDOFF_TOP_DIR="$folder/placed/mvu" > "$folder/placed.log" 2>&1
expect "placed run exits non-zero" test $? -ne 0
views=$folder/work/mvu_slice/views
expect "slice abstract written" grep -q "^MACRO mvu_slice" "$views/mvu_slice.lef"
expect "slice SS model written" grep -q "cell (\"\?mvu_slice\"\?)" "$views/mvu_slice_slow.lib"
expect "slice FF model written" grep -q "cell (\"\?mvu_slice\"\?)" "$views/mvu_slice_fast.lib"
expect "slice SS model limits slew" grep -q default_max_transition "$views/mvu_slice_slow.lib"
expect "slice FF model limits slew" grep -q default_max_transition "$views/mvu_slice_fast.lib"
expect "top views fail" grep -q "^handoff: FAIL, the views of mvu could not be written" "$folder/placed.log"
expect "failed views leave no hand-off" test ! -e "$folder/handoff"

echo "$passed passed, $failed failed"
test $failed -eq 0
