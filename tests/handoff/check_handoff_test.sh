#!/bin/bash
# check_handoff must refuse a lane set with an SDC that names missing objects, a
# truncated Liberty view, a missing SPEF, a GDS with a shape outside the outline
# on a layer that the kit's layer map does not name, or a clock-tree arc 2 ps off
# the measured arrival. It must refuse a quad set too whose netlist lacks a net of
# its SPEF.
set -eo pipefail

set=${1:-build/handoff}
layer_map=${2:?usage: check_handoff_test.sh HANDOFF_DIR KIT_LAYER_MAP}
out=build/tests/handoff
cases=tests/cases/handoff
rm -rf $out
mkdir -p $out

# A copy of the good set's manifest and of its lane files, or of the levels named,
# as links, with one file replaced
bad_set() {
    local name=$1
    shift
    mkdir -p $out/$name
    ln -s "$(realpath $set/MANIFEST.rst)" $out/$name/MANIFEST.rst
    for level in "${@:-sod_lane}"; do
        mkdir -p $out/$name/$level
        for path in $set/$level/*; do
            ln -s "$(realpath $path)" $out/$name/$level/
        done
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

bad_set halo_gds
rm $out/halo_gds/sod_lane/sod_lane.gds
"$PYTHON_EXE" tests/handoff/add_halo.py $set/sod_lane/sod_lane.gds $out/halo_gds/sod_lane/sod_lane.gds

bad_set shifted_arc
rm $out/shifted_arc/sod_lane/sod_lane_slow.lib
python3 tests/handoff/shift_arc.py $set/sod_lane/sod_lane_slow.lib $out/shifted_arc/sod_lane/sod_lane_slow.lib

bad_set renamed_net sod_lane sod_quad
rm $out/renamed_net/sod_quad/sod_quad.v
renamed=$(python3 tests/handoff/rename_net.py $set/sod_quad/sod_quad.v $out/renamed_net/sod_quad/sod_quad.v)

# Each set must fail, with the line that names its fault.
failed=0
for name in missing_port truncated_lib missing_spef halo_gds shifted_arc renamed_net; do
    also=
    levels=sod_lane
    case $name in
        missing_port) expected="sod_lane_func.sdc: \[WARNING STA-[0-9]*\] port 'adc_sample_msb' not found" ;;
        truncated_lib) expected="sod_lane_slow.lib can't be read" ;;
        missing_spef) expected="sod_lane/sod_lane.spef is missing or empty" ;;
        halo_gds) expected="has the box 64.897 x 131.760 um from (0.000, 0.000), not its LEF outline"
                  also="has shapes on layer 31/0, which the kit's layer map does not name" ;;
        shifted_arc) expected="the max rise clock-tree arc of lane_clk reads [0-9.]* ps at a 0 ps transition" ;;
        renamed_net) levels=sod_quad
                     expected="sod_quad/sod_quad.spef: \[WARNING STA-[0-9]*\] .* net $renamed not found" ;;
    esac
    echo "== $name"
    if scripts/check_handoff.tcl -reference build -levels $levels -layer-map $layer_map $out/$name > $out/$name.log 2>&1; then
        cat $out/$name.log
        echo "check_handoff_test: FAIL the check passed the $name set"
        failed=1
        continue
    fi
    grep "FAIL" $out/$name.log
    if ! grep -q -e "$expected" $out/$name.log || { [ -n "$also" ] && ! grep -q -e "$also" $out/$name.log; }; then
        echo "check_handoff_test: FAIL the check did not name the fault of the $name set"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "check_handoff_test: PASS"
