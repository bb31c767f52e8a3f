#!/bin/bash
# The floorplan check must reject a quad whose SRAM pins a router cell edge cuts.
set -eo pipefail

placed=${1:-build/sod_quad/3_place.odb}
out=build/tests/floorplan
mkdir -p $out

# Moved copy
# Placed databases hold no router cells yet, so the copy is cut at the
# floorplan's own FLOORPLAN_ROUTE_CELL.
openroad -python -no_splash -exit tests/floorplan/move_sram.py "$placed" $out/moved.odb 0.570

# The check on the moved copy must fail, naming the router cell edge.
if openroad -python -no_splash -exit scripts/check_floorplan.py --level sod_quad --odb $out/moved.odb \
    > $out/moved.log 2>&1; then
    echo "route_cell_test: FAIL the check passed SRAM pins on a router cell edge"
    exit 1
fi
if ! grep "FAIL route cells: u_llr_buffer2" $out/moved.log; then
    echo "route_cell_test: FAIL the check failed without naming the router cell edge"
    cat $out/moved.log
    exit 1
fi
echo "route_cell_test: PASS"
