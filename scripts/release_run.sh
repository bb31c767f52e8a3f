#!/usr/bin/env bash
# A release run in this checkout, meant for a fresh clone of the release's
# commit with an empty build/ beside the locked limits (runs/release.rst):
#   make signoff, with `signoff run --release` at each level as soon as its
#   layout is done, each with its own --out (build/release/NAME);
#   then make skew-schedule, make handoff and make handoff-check-fails;
#   last, the SHA-256 of each level's final.odb.
# Stages are redone by content, so a second call on the same build/ goes on
# from the stage that was cut. The log, with a time for each step, is
# build/release_run.log; the exit status is 0 only when every step passed.
# Usage: scripts/release_run.sh "HANDOFF RUN NAME"
set -uo pipefail
cd "$(dirname "$0")/.."
[ $# -eq 1 ] || { echo "usage: $0 \"HANDOFF RUN NAME\""; exit 2; }
handoff_run=$1
mkdir -p build/release
log=build/release_run.log
ts() { echo "$(date '+%F %T') $*" | tee -a "$log"; }
rm -f build/release/*.rc build/signoff_checks/*.result
ts "start: commit $(git rev-parse HEAD), working tree [$(git status --short | tr '\n' ' ')]"

make signoff >build/release/signoff_make.log 2>&1 &
make_pid=$!

# Waits for a make signoff step; false when it failed or make ended without it
wait_result() {
  while [ ! -f "build/signoff_checks/$1.result" ]; do
    sleep 20
    kill -0 "$make_pid" 2>/dev/null || [ -f "build/signoff_checks/$1.result" ] || return 1
  done
  [ "$(cat "build/signoff_checks/$1.result")" = passed ]
}

# signoff run --release at one level, niced below the layout beside it
release() {
  local name=$1 cores=$2 config=$3
  nice -n 10 signoff run --release -j "$cores" --out "build/release/$name" "$config" \
    >"build/release/$name.log" 2>&1
  echo $? >"build/release/$name.rc"
  ts "$name --release: rc $(cat "build/release/$name.rc"): $(tail -n 1 "build/release/$name.log")"
}

pids=()
# Lane checks (3 cores) and the quad's router (8 threads) run beside it
if wait_result lane_layout; then
  ts "lane layout passed"
  release sod_lane 4 signoff/sod_lane.toml &
  pids+=($!)
else
  ts "lane layout FAILED or not run"
fi
if wait_result quad_layout; then
  ts "quad layout passed"
  release sod_quad 4 signoff/sod_quad.toml &
  pids+=($!)
else
  ts "quad layout FAILED or not run"
fi

steps_failed=0
if wait_result skew_schedule; then
  # make skew-schedule rewrites doc/skew_schedule.rst with this commit's name;
  # the new file is kept in build/release and the committed one put back, so
  # that the hand-off manifest names a clean working tree.
  make skew-schedule >build/release/skew_schedule.log 2>&1
  rc=$?
  cp doc/skew_schedule.rst build/release/skew_schedule.rst
  ts "make skew-schedule: rc $rc; against the committed file: $(git diff --stat doc/skew_schedule.rst | tail -n 1)"
  git checkout -q doc/skew_schedule.rst
  [ $rc -eq 0 ] || steps_failed=$((steps_failed + 1))
  HANDOFF_RUN="$handoff_run" make handoff >build/release/handoff.log 2>&1
  rc=$?
  ts "make handoff: rc $rc: $(tail -n 1 build/release/handoff.log)"
  [ $rc -eq 0 ] || steps_failed=$((steps_failed + 1))
  make handoff-check-fails >build/release/handoff_check_fails.log 2>&1
  rc=$?
  ts "make handoff-check-fails: rc $rc: $(tail -n 1 build/release/handoff_check_fails.log)"
  [ $rc -eq 0 ] || steps_failed=$((steps_failed + 1))
else
  ts "make signoff's skew_schedule step FAILED or not run: no skew schedule and no hand-off set"
  steps_failed=$((steps_failed + 3))
fi

wait "$make_pid"
make_rc=$?
ts "make signoff: rc $make_rc: $(tail -n 1 build/release/signoff_make.log)"
[ $make_rc -eq 0 ] || steps_failed=$((steps_failed + 1))
for pid in "${pids[@]}"; do wait "$pid"; done
for name in sod_lane sod_quad; do
  if [ "$(cat "build/release/$name.rc" 2>/dev/null)" != 0 ] ||
    ! tail -n 1 "build/release/$name.log" | grep -q "^SIGNOFF PASS"; then
    ts "$name --release: FAILED or not run"
    steps_failed=$((steps_failed + 1))
  fi
done
for db in sod_lane/final.odb sod_quad/final.odb; do
  if [ -f "build/$db" ]; then
    ts "sha256 $db $(sha256sum "build/$db" | cut -c1-64)"
  else
    ts "sha256 $db: missing"
    steps_failed=$((steps_failed + 1))
  fi
done
ts "release run: $steps_failed failed or not run"
[ $steps_failed -eq 0 ]
