#!/bin/bash
# flat_timing must refuse partition parasitics that leave out one loaded net.
set -eo pipefail

quad_netlist=${1:-build/signoff/sod_quad/layout/final.v}
quad_parasitics=${2:-build/signoff/sod_quad/parasitics}
lane_netlist=${3:-build/signoff/sod_lane/layout/final.v}
lane_parasitics=${4:-build/signoff/sod_lane/parasitics}
out=build/tests/measure
mkdir -p $out

# Partition parasitics without one net, in a folder of their own, since the
# flat run takes slow.spef before SS.spef
rm -rf $out/lane_parasitics
driver=$(python3 tests/measure/drop_net.py "$lane_parasitics" $out/lane_parasitics)
echo "left out the net that $driver drives"

# The flat run must stop in every session, naming that net.
if scripts/flat_timing.tcl -figures $out/flat_timing.txt "$quad_netlist" "$quad_parasitics" "$lane_netlist" \
    $out/lane_parasitics > $out/flat_timing.log 2>&1; then
    echo "flat_timing_test: FAIL the flat run passed with a net left unextracted"
    exit 1
fi
cat $out/flat_timing.log
count=$(grep -c -F "carry no parasitics, such as the one u_lane" $out/flat_timing.log || true)
if [ "$count" -ne 4 ] || ! grep -q -F "/$driver drives" $out/flat_timing.log; then
    echo "flat_timing_test: FAIL the flat run did not name the missing parasitics in all four sessions"
    exit 1
fi
echo "flat_timing_test: PASS"
