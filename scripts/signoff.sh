#!/usr/bin/env bash
# Both levels and the ECO on the quad from a clean checkout to GDS, signoff at
# each, then the project's own checks; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_checks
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

# signoff exits 0 on OPEN, while misses stand in signoff/pending, so its last
# line decides here: only SIGNOFF PASS passes.
verdict() {
  tail -n 1 "$out/$1.log" | grep -q "^SIGNOFF PASS"
}

# Layout of both levels, the partition first, then release 1.1's ECO on the
# routed quad, which the skew schedule covers too
step lane_layout make lane
step quad_layout make quad
step eco_layout make eco eco-abstract
step skew_schedule make skew-schedule

# Signoff, the partition before the quad, whose levels check reads its run.
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv.
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
step lane_signoff signoff run "${record[@]}" signoff/sod_lane.toml
step lane_verdict verdict lane_signoff
step quad_signoff signoff run "${record[@]}" signoff/sod_quad.toml
step quad_verdict verdict quad_signoff

# Scan shift through every chain, and the four-state reset simulation
step lane_scan python3 scripts/scan_shift.py --level sod_lane --odb build/sod_lane/final.odb
step quad_scan python3 scripts/scan_shift.py --level sod_quad --odb build/sod_quad/final.odb \
  --lane-odb build/sod_lane/final.odb
step lane_four_state python3 scripts/four_state.py --level sod_lane
step quad_four_state python3 scripts/four_state.py --level sod_quad

# Cell mix, hold buffers, utilization and channels
step lane_cells openroad -python -no_splash -exit scripts/measure_cells.py sod_lane build/sod_lane/final.odb
step quad_cells openroad -python -no_splash -exit scripts/measure_cells.py sod_quad build/sod_quad/final.odb

# Insertion delay, skew and the partition balance, on the extracted layout
step lane_clocks scripts/measure_clocks.tcl sod_lane build/sod_lane/final.odb constraints/sod_lane.sdc \
  build/sod_lane/final.spef
step quad_clocks scripts/measure_clocks.tcl -lane build/measure/sod_lane/clocks.txt -lane-arrival build/sod_lane/sod_lane \
  sod_quad build/sod_quad/final.odb constraints/sod_quad.sdc build/sod_quad/final.spef

# Flat timing across the hierarchy, on signoff's netlists and parasitics
step flat_timing scripts/flat_timing.tcl build/signoff/sod_quad/layout/final.v build/signoff/sod_quad/parasitics \
  build/signoff/sod_lane/layout/final.v build/signoff/sod_lane/parasitics

# Signoff of the ECO
step eco_signoff signoff run "${record[@]}" signoff/sod_quad_eco.toml
step eco_verdict verdict eco_signoff

# Project checks on the ECO's layout
# The ECO's cell is still sod_quad, so each check runs at that level on the ECO's
# files and writes to a folder of its own, beside the quad's.
step eco_scan python3 scripts/scan_shift.py --level sod_quad --odb build/sod_quad_eco/final.odb \
  --lane-odb build/sod_lane/final.odb --eco-chains build/sod_quad_eco/6_1_alarm.chains \
  --out build/scan_shift/sod_quad_eco.final
step eco_four_state python3 scripts/four_state.py --level sod_quad --design build/sod_quad_eco/src/design.json \
  --out build/four_state/sod_quad_eco
step eco_cells openroad -python -no_splash -exit scripts/measure_cells.py --figures build/measure/sod_quad_eco/cells.txt \
  sod_quad build/sod_quad_eco/final.odb
step eco_clocks scripts/measure_clocks.tcl -figures build/measure/sod_quad_eco/clocks.txt \
  -lane build/measure/sod_lane/clocks.txt -lane-arrival build/sod_lane/sod_lane \
  sod_quad build/sod_quad_eco/final.odb constraints/sod_quad.sdc build/sod_quad_eco/final.spef
step eco_flat_timing scripts/flat_timing.tcl -figures build/measure/sod_quad_eco/flat_timing.txt \
  build/signoff/sod_quad_eco/layout/final.v build/signoff/sod_quad_eco/parasitics \
  build/signoff/sod_lane/layout/final.v build/signoff/sod_lane/parasitics

for level in lane quad eco; do
  echo "$level: $(tail -n 1 "$out/${level}_signoff.log")"
done
if [ ${#missed[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
