#!/bin/bash
# Checks run on every landing; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@"
  record "$name" $?
}

# A sign-off run counts as passed when it ends open or partial, which means
# that everything outside the pending list passed.
signoff_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  signoff run "$@" --out "build/ci/$name" > "$log" 2>&1
  tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Function checks of both revisions, side by side. Revision B's
# configurations read the patched copy that make revb writes, so it comes
# first; if it fails, their runs fail too.
step "revision B sources" make revb

FUNCTION=lock,design,bench,coverage,mutants
function_runs=(ncs_top ncs_walker ncs_lane ncs_lane_revb ncs_top_revb)
function_step() {
  signoff_step "function_$1" "signoff/$1.toml" --only "$2" -j "$3" &
  eval "job_$1=$!"
}
function_step ncs_top "$FUNCTION" 4
function_step ncs_walker "$FUNCTION" 4
function_step ncs_lane "$FUNCTION" 4
function_step ncs_lane_revb "$FUNCTION" 4
function_step ncs_top_revb lock,design,bench 2

step "model" python3 -m unittest model.test_model
step "flow through global placement" make ci-flow THREADS=2
step "equivalence of the placed lane" make ci-equivalence THREADS=2
step "synthesis of walker and top" make synth-walker synth-top THREADS=2
step "early ncs_lane" signoff_step early_ncs_lane signoff/ncs_lane.toml --early build/lane/global_place.def -j 2
step "early ncs_walker" signoff_step early_ncs_walker signoff/ncs_walker.toml --early build/walker/synth.v -j 2
step "early ncs_top" signoff_step early_ncs_top signoff/ncs_top.toml --early build/top/synth.v -j 2
step "floorplan targets" make check-floorplan THREADS=2

for level in "${function_runs[@]}"; do
  eval "job=\$job_$level"
  echo "=== function $level"
  wait "$job"
  record "function $level" $?
  grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' "build/ci/function_$level.log"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
