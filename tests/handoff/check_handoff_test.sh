#!/bin/bash
# check_handoff must refuse a lane set with an SDC that names missing objects, a
# truncated Liberty view or a missing SPEF.
set -eo pipefail

set=${1:-build/handoff}
out=build/tests/handoff
cases=tests/cases/handoff
rm -rf $out
mkdir -p $out

# A copy of the good set's lane files and manifest, as links, with one file replaced
bad_set() {
    local name=$1
    mkdir -p $out/$name/sod_lane
    ln -s "$(realpath $set/MANIFEST.rst)" $out/$name/MANIFEST.rst
    for path in $set/sod_lane/*; do
        ln -s "$(realpath $path)" $out/$name/sod_lane/
    done
}

bad_set missing_port
rm $out/missing_port/sod_lane/sod_lane_func.sdc
cat $set/sod_lane/sod_lane_func.sdc $cases/missing_port.sdc > $out/missing_port/sod_lane/sod_lane_func.sdc

bad_set truncated_lib
rm $out/truncated_lib/sod_lane/sod_lane_slow.lib
cp $cases/truncated.lib $out/truncated_lib/sod_lane/sod_lane_slow.lib

bad_set missing_spef
rm $out/missing_spef/sod_lane/sod_lane.spef

# Each set must fail, with the line that names its fault.
failed=0
for name in missing_port truncated_lib missing_spef; do
    case $name in
        missing_port) expected="sod_lane_func.sdc: \[WARNING STA-[0-9]*\] port 'adc_sample_msb' not found" ;;
        truncated_lib) expected="sod_lane_slow.lib can't be read" ;;
        missing_spef) expected="sod_lane/sod_lane.spef is missing or empty" ;;
    esac
    echo "== $name"
    if scripts/check_handoff.tcl -reference build -levels sod_lane $out/$name > $out/$name.log 2>&1; then
        cat $out/$name.log
        echo "check_handoff_test: FAIL the check passed the $name set"
        failed=1
        continue
    fi
    grep "FAIL" $out/$name.log
    if ! grep -q -e "$expected" $out/$name.log; then
        echo "check_handoff_test: FAIL the check did not name the fault of the $name set"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "check_handoff_test: PASS"
