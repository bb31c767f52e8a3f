#!/bin/bash
# The four-state check must reject a lane whose phase code lost its reset, a missing source
# and a missing patched copy of the sources.
set -eo pipefail

out=build/tests/four_state
mkdir -p $out

# Copy of the loop filter without the phase code's reset
sed "/^ *pi_code *<= *'0;/d" rtl/sod_loop_filter.sv > $out/sod_loop_filter.sv
if [ "$(diff rtl/sod_loop_filter.sv $out/sod_loop_filter.sv | grep -c '^<')" != 1 ]; then
    echo "four_state_test: FAIL the phase code's reset is not one line of rtl/sod_loop_filter.sv"
    exit 1
fi

# The check on the RTL as it is, for reference; it may fail for other reasons.
python3 scripts/four_state.py --level sod_lane --out $out/clean > $out/clean.log 2>&1 || true
if grep -q "FAIL pi_code" $out/clean.log; then
    echo "four_state_test: FAIL pi_code is unknown in the RTL as it is"
    exit 1
fi

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/four_state.py "$@" > $out/$name.log 2>&1; then
        echo "four_state_test: FAIL the check passed $name"
        exit 1
    fi
    if ! grep "$pattern" $out/$name.log; then
        echo "four_state_test: FAIL the check failed on $name without the expected line"
        tail -n 5 $out/$name.log
        exit 1
    fi
}

expect_failure lost_reset "FAIL pi_code is unknown" \
    --level sod_lane --replace rtl/sod_loop_filter.sv=$out/sod_loop_filter.sv --out $out/lost_reset
expect_failure missing "FAIL cannot run: no source" \
    --level sod_lane --replace rtl/sod_loop_filter.sv=$out/missing.sv --out $out/missing
expect_failure missing_copy "FAIL cannot run: cannot read the file list of $out/missing_copy/design.json" \
    --level sod_quad --design $out/missing_copy/design.json --out $out/missing_copy
echo "four_state_test: PASS"
