#!/bin/bash
# The scan shift check must reject a partition with a flop whose scan enable is tied low, one with a skipped hop,
# a missing database, and an ECO's chain list with a flop that the layout lacks.
set -eo pipefail

stitched=${1:-build/sod_lane/3_place.odb}
chains=${2:-build/sod_lane/3_2_chains.chains}
out=build/tests/scan
mkdir -p $out

# Faulty copies
for fault in scan_enable_low skipped_flop; do
    openroad -threads 4 -python -no_splash -exit tests/scan/break_chain.py \
        --odb "$stitched" --chains "$chains" --fault $fault --output $out/$fault.odb
done

# An ECO's list that stitches a flop the layout lacks in before chain 3's first flop
first=$(awk '$1 == "chain" && $2 == 3 { getline; print $1; exit }' "$chains")
printf 'before %s\n  eco_missing_reg\n' "$first" > $out/missing_flop.chains

# The check on the clean database, for reference; it may fail for other reasons.
python3 scripts/scan_shift.py --level sod_lane --odb "$stitched" --chains "$chains" \
    --out $out/clean > $out/clean.log 2>&1 || true
if grep -q "FAIL chain 3 " $out/clean.log; then
    echo "scan_shift_test: FAIL chain 3 of $stitched already fails"
    exit 1
fi

# Each faulty copy must fail, naming chain 3.
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/scan_shift.py "$@" > $out/$name.log 2>&1; then
        echo "scan_shift_test: FAIL the check passed $name"
        exit 1
    fi
    if ! grep "$pattern" $out/$name.log; then
        echo "scan_shift_test: FAIL the check failed on $name without the expected line"
        tail -n 5 $out/$name.log
        exit 1
    fi
}

expect_failure scan_enable_low "FAIL chain 3 (lane_clk, [0-9]* flops): scan_out\[3\] is" \
    --level sod_lane --odb $out/scan_enable_low.odb --chains "$chains" --out $out/scan_enable_low
expect_failure skipped_flop "FAIL chain 3 forks" \
    --level sod_lane --odb $out/skipped_flop.odb --chains "$chains" --out $out/skipped_flop
expect_failure missing "FAIL cannot run: no database" \
    --level sod_lane --odb $out/missing.odb --chains "$chains" --out $out/missing
expect_failure eco_missing_flop "FAIL chain 3: [0-9]* flops in the netlist, [0-9]* in the chain list" \
    --level sod_lane --odb "$stitched" --chains "$chains" --eco-chains $out/missing_flop.chains --out $out/eco_missing_flop
echo "scan_shift_test: PASS"
