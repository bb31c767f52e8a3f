#!/bin/bash
# measure_clocks must reject a clock tree with one register clocked four delay cells late,
# and a database that is missing.
set -eo pipefail

final=${1:-build/sod_lane/final.odb}
out=build/tests/measure
mkdir -p $out

# Late copy
if ! LEVEL=sod_lane INPUT="$final" OUTPUT=$out/late_clock.odb \
    openroad -no_init -no_splash -exit -threads 4 tests/measure/delay_sink.tcl > $out/late_clock.log 2>&1; then
    cat $out/late_clock.log
    echo "measure_clocks_test: FAIL can't write the late copy of $final"
    exit 1
fi
tail -n 1 $out/late_clock.log

# The measurement on the database itself, for reference; it may fail for other reasons.
scripts/measure_clocks.tcl -figures $out/clocks_final.txt sod_lane "$final" constraints/sod_lane.sdc \
    > $out/clocks_final.log 2>&1 || true
if grep -q "FAIL slow lane_clk skew" $out/clocks_final.log; then
    echo "measure_clocks_test: FAIL $final already has too much skew"
    exit 1
fi

# The late copy must fail on skew at every corner.
if scripts/measure_clocks.tcl -figures $out/clocks_late.txt sod_lane $out/late_clock.odb constraints/sod_lane.sdc \
    > $out/clocks_late.log 2>&1; then
    echo "measure_clocks_test: FAIL the measurement passed a register clocked four delay cells late"
    exit 1
fi
for corner in slow typical fast; do
    if ! grep "FAIL $corner lane_clk skew outside offsets" $out/clocks_late.log; then
        echo "measure_clocks_test: FAIL the measurement missed the skew at the $corner corner"
        cat $out/clocks_late.log
        exit 1
    fi
done

# A missing database must fail too.
if scripts/measure_clocks.tcl -figures $out/clocks_missing.txt sod_lane $out/missing.odb constraints/sod_lane.sdc \
    > $out/clocks_missing.log 2>&1; then
    echo "measure_clocks_test: FAIL the measurement passed a missing database"
    exit 1
fi
grep "can't measure" $out/clocks_missing.log
echo "measure_clocks_test: PASS"
