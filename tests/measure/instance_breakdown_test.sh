#!/bin/bash
# instance_breakdown must stop on an instance that fits no kind, and on a missing database.
set -eo pipefail

final=${1:-build/sod_quad/final.odb}
out=build/tests/measure
mkdir -p $out
breakdown="openroad -python -no_splash -exit -threads 4 scripts/instance_breakdown.py"

# Copy with a stray buffer
openroad -python -no_splash -exit -threads 4 tests/measure/add_stray_buffer.py "$final" $out/stray.odb

# The database itself must pass, for reference.
if ! $breakdown sod_quad "$final" > $out/breakdown_final.log 2>&1; then
    echo "instance_breakdown_test: FAIL $final does not classify"
    cat $out/breakdown_final.log
    exit 1
fi

# The copy must fail, naming the buffer.
if $breakdown sod_quad $out/stray.odb > $out/breakdown_stray.log 2>&1; then
    echo "instance_breakdown_test: FAIL the breakdown passed a stray buffer"
    exit 1
fi
if ! grep "FAIL.*stray_buffer" $out/breakdown_stray.log; then
    echo "instance_breakdown_test: FAIL the breakdown failed without naming the stray buffer"
    cat $out/breakdown_stray.log
    exit 1
fi

# A missing database must fail too.
if $breakdown sod_quad $out/missing.odb > $out/breakdown_missing.log 2>&1; then
    echo "instance_breakdown_test: FAIL the breakdown passed a missing database"
    exit 1
fi
grep "cannot classify" $out/breakdown_missing.log
echo "instance_breakdown_test: PASS"
