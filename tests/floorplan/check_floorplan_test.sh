#!/bin/bash
# The floorplan check must reject a placed partition whose window SRAM is turned to R90.
set -eo pipefail

placed=${1:-build/sod_lane/3_place.odb}
out=build/tests/floorplan
mkdir -p $out

# Rotated copy
openroad -python -no_splash -exit tests/floorplan/rotate_macro.py "$placed" $out/rotated.odb

# The check on the placed database, for reference; it may fail for other reasons.
openroad -python -no_splash -exit scripts/check_floorplan.py --level sod_lane --odb "$placed" \
    > $out/placed.log 2>&1 || true
if grep -q "FAIL orientation" $out/placed.log; then
    echo "check_floorplan_test: FAIL $placed already has a turned macro"
    exit 1
fi

# The check on the rotated copy must fail, naming the SRAM's orientation.
if openroad -python -no_splash -exit scripts/check_floorplan.py --level sod_lane --odb $out/rotated.odb \
    > $out/rotated.log 2>&1; then
    echo "check_floorplan_test: FAIL the check passed a turned SRAM"
    exit 1
fi
if ! grep "FAIL orientation: .* is R90" $out/rotated.log; then
    echo "check_floorplan_test: FAIL the check failed without naming the orientation"
    cat $out/rotated.log
    exit 1
fi
echo "check_floorplan_test: PASS"
