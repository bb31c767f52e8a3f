#!/bin/bash
# measure_cells must reject a database with half its LVT cells turned SLVT, and one that is missing.
set -eo pipefail

level=${1:-sod_lane}
final=${2:-build/$level/3_place.odb}
out=build/tests/measure
mkdir -p $out
measure="openroad -python -no_splash -exit -threads 4 scripts/measure_cells.py"

# SLVT copy
openroad -python -no_splash -exit tests/measure/swap_vt.py "$final" $out/slvt.odb

# The measurement on the database itself, for reference; it may fail for other reasons.
$measure --figures $out/cells_final.txt $level "$final" > $out/cells_final.log 2>&1 || true
if grep -q "FAIL SLVT" $out/cells_final.log; then
    echo "measure_cells_test: FAIL $final already has too much SLVT"
    exit 1
fi

# The SLVT copy must fail, naming the share.
if $measure --figures $out/cells_slvt.txt $level $out/slvt.odb > $out/cells_slvt.log 2>&1; then
    echo "measure_cells_test: FAIL the measurement passed half the cells in SLVT"
    exit 1
fi
if ! grep "FAIL SLVT share" $out/cells_slvt.log; then
    echo "measure_cells_test: FAIL the measurement failed without naming the SLVT share"
    cat $out/cells_slvt.log
    exit 1
fi

# A missing database must fail too.
if $measure --figures $out/cells_missing.txt $level $out/missing.odb > $out/cells_missing.log 2>&1; then
    echo "measure_cells_test: FAIL the measurement passed a missing database"
    exit 1
fi
grep "can't measure" $out/cells_missing.log
echo "measure_cells_test: PASS"
