#!/usr/bin/env bash
# CI checks, each passed or failed; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "-- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "-- $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -n 3 "$out/$name.log"
}

# Sign-off of the sources at both levels
step lock signoff lock
step quad_function signoff run signoff/sod_quad.toml --only lock,design,bench,mutants,coverage --out "$out/sod_quad.function"
step lane_function signoff run signoff/sod_lane.toml --only lock,design,bench,mutants,coverage --out "$out/sod_lane.function"

# Own checks of the model and the lane against it
step model_selftest python3 -m model.selftest
step lane_unit python3 tests/unit/lane_front.py

# Lane through global placement, then its constraints and floorplan
step lane_place make ci-lane-place
step lane_early signoff run signoff/sod_lane.toml --early build/sod_lane/3_2_chains.odb --out "$out/sod_lane.early"
step lane_floorplan openroad -python -no_splash -exit scripts/check_floorplan.py --level sod_lane --odb build/sod_lane/3_2_chains.odb
step floorplan_check_fails tests/floorplan/check_floorplan_test.sh build/sod_lane/3_2_chains.odb

# Scan chains of the placed lane, the four-state reset simulation of both
# levels, and each of these checks failing on a bad input
step lane_scan python3 scripts/scan_shift.py --level sod_lane --odb build/sod_lane/3_2_chains.odb
step scan_check_fails tests/scan/scan_shift_test.sh build/sod_lane/3_2_chains.odb build/sod_lane/3_2_chains.chains
step lane_four_state python3 scripts/four_state.py --level sod_lane
step quad_four_state python3 scripts/four_state.py --level sod_quad
step four_state_check_fails tests/four_state/four_state_test.sh
step cells_check_fails tests/measure/measure_cells_test.sh sod_lane build/sod_lane/3_2_chains.odb

# Quad constraints on its synthesized netlist
step quad_synth make quad-synth
step quad_early signoff run signoff/sod_quad.toml --early build/sod_quad/1_synth.v --out "$out/sod_quad.early"

if [ ${#missed[@]} -gt 0 ]; then
  echo "ci: failed steps: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
