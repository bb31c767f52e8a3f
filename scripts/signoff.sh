#!/usr/bin/env bash
# Both levels from a clean checkout to GDS, signoff at each, then the project's
# own checks; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_checks
mkdir -p "$out"
rm -f "$out"/*.result "$out"/*.log "$out"/*.out

# Each step leaves its result in a file, since a level's checks run in the
# background beside the next level's layout.
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo passed >"$out/$name.result"
    echo "-- $name passed ($((SECONDS - start)) s)"
  else
    echo FAILED >"$out/$name.result"
    echo "-- $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -n 3 "$out/$name.log"
}

# signoff exits 0 on OPEN, while misses stand in signoff/pending, so its last
# line decides here: only SIGNOFF PASS passes.
verdict() {
  tail -n 1 "$out/$1.log" | grep -q "^SIGNOFF PASS"
}

# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi

# Checks of the lane
# They use three cores beside the quad's layout, whose router takes eight.
lane_checks() {
  step lane_signoff signoff run -j 3 "${record[@]}" signoff/sod_lane.toml
  step lane_verdict verdict lane_signoff
  step lane_scan python3 scripts/scan_shift.py --level sod_lane --odb build/sod_lane/final.odb
  step lane_four_state python3 scripts/four_state.py --level sod_lane
  step lane_cells openroad -python -no_splash -exit scripts/measure_cells.py sod_lane build/sod_lane/final.odb
  step lane_clocks scripts/measure_clocks.tcl sod_lane build/sod_lane/final.odb constraints/sod_lane.sdc \
    build/sod_lane/final.spef
}

# Checks of the quad
# They read the lane's signoff run and clock figures.
quad_checks() {
  step quad_signoff signoff run -j 8 "${record[@]}" signoff/sod_quad.toml
  step quad_verdict verdict quad_signoff
  step quad_scan python3 scripts/scan_shift.py --level sod_quad --odb build/sod_quad/final.odb \
    --lane-odb build/sod_lane/final.odb
  step quad_four_state python3 scripts/four_state.py --level sod_quad
  step quad_floorplan openroad -python -no_splash -exit scripts/check_floorplan.py --level sod_quad \
    --odb build/sod_quad/final.odb
  step route_cell_check_fails tests/floorplan/route_cell_test.sh build/sod_quad/3_place.odb
  step quad_cells openroad -python -no_splash -exit scripts/measure_cells.py sod_quad build/sod_quad/final.odb
  step quad_clocks scripts/measure_clocks.tcl -lane build/measure/sod_lane/clocks.txt \
    -lane-arrival build/sod_lane/sod_lane sod_quad build/sod_quad/final.odb constraints/sod_quad.sdc \
    build/sod_quad/final.spef
  step flat_timing scripts/flat_timing.tcl build/signoff/sod_quad/layout/final.v build/signoff/sod_quad/parasitics \
    build/signoff/sod_lane/layout/final.v build/signoff/sod_lane/parasitics
}

# Layout of each level, with the level before's checks beside it
# A level whose layout failed gets no checks, which count as failed below.
step lane_layout make lane
lane_pid=
if [ "$(cat "$out/lane_layout.result")" = passed ]; then
  lane_checks >"$out/lane_checks.out" 2>&1 &
  lane_pid=$!
fi
step quad_layout make quad
[ -n "$lane_pid" ] && wait "$lane_pid"
cat "$out/lane_checks.out" 2>/dev/null
if [ "$(cat "$out/quad_layout.result")" = passed ]; then
  quad_checks
fi
step skew_schedule make skew-schedule

# Every step must have passed, and every step must have run.
expected=(lane_layout quad_layout skew_schedule
  lane_signoff lane_verdict lane_scan lane_four_state lane_cells lane_clocks
  quad_signoff quad_verdict quad_scan quad_four_state quad_floorplan route_cell_check_fails quad_cells quad_clocks
  flat_timing)
passed=0
missed=()
for name in "${expected[@]}"; do
  if [ "$(cat "$out/$name.result" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    missed+=("$name")
  fi
done
for level in lane quad; do
  echo "$level: $(tail -n 1 "$out/${level}_signoff.log" 2>/dev/null)"
done
if [ ${#missed[@]} -gt 0 ]; then
  echo "signoff: failed or not run: ${missed[*]}"
fi
echo "signoff: ${#expected[@]} steps, $passed passed, ${#missed[@]} failed or not run"
[ ${#missed[@]} -eq 0 ]
