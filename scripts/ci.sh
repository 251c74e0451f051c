#!/bin/bash
# Checks run on every landing; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()
timings=()
start=$SECONDS

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
  timings+=("$3 $1")
  echo "--- $1: $3 s"
}

step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "=== $name"
  "$@"
  record "$name" $? $((SECONDS - begin))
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

# Thread budget
# The function runs and the flow chain run side by side, and their threads
# add up to the machine's cores. Mutants dominate, so the function runs take
# all but the chain's fifth, weighted by their mutant counts.
cores=${CI_CORES:-$(nproc)}
chain=$(( cores >= 10 ? cores / 5 : 1 ))
function_budget=$(( cores - chain ))
[ "$function_budget" -ge 5 ] || function_budget=5
# The rate regression's and then the null scan's two runs at a time come on
# top, and lengthen no path.
RATE_JOBS=2
share() {
  local threads=$(( function_budget * $1 / 12 ))
  [ "$threads" -ge 1 ] || threads=1
  echo "$threads"
}
echo "ci: $cores cores, flow chain $chain threads, function runs $function_budget threads, rate runs $RATE_JOBS beside them"

# Revision B's configurations read the patched copy that make revb writes,
# so it comes first; if it fails, their runs fail too.
step "revision B sources" make revb

# Function checks of both revisions
FUNCTION=lock,design,bench,coverage,mutants
function_runs=(ncs_top ncs_walker ncs_lane ncs_lane_revb ncs_top_revb)
function_step() {
  local begin=$SECONDS
  signoff_step "function_$1" "signoff/$1.toml" --only "$2" -j "$3"
  local status=$?
  echo "$((SECONDS - begin))" > "build/ci/function_$1.seconds"
  return $status
}
function_step ncs_top "$FUNCTION" "$(share 4)" &
job_ncs_top=$!
function_step ncs_walker "$FUNCTION" "$(share 2)" &
job_ncs_walker=$!
function_step ncs_lane "$FUNCTION" "$(share 2)" &
job_ncs_lane=$!
function_step ncs_lane_revb "$FUNCTION" "$(share 3)" &
job_ncs_lane_revb=$!
function_step ncs_top_revb lock,design,bench "$(share 1)" &
job_ncs_top_revb=$!

# Rate regression of both revisions on random schemas, then the null scan,
# beside the function runs. Each leaves its time and exit status in build/ci.
RATE_STEPS=(rate_regression null_scan)
rate_step() {
  local begin=$SECONDS
  make "${1//_/-}" RATE_JOBS=$RATE_JOBS > "build/ci/$1.log" 2>&1
  echo $? > "build/ci/$1.status"
  echo "$((SECONDS - begin))" > "build/ci/$1.seconds"
}
for name in "${RATE_STEPS[@]}"; do rm -f "build/ci/$name.status"; done
(for name in "${RATE_STEPS[@]}"; do rate_step "$name"; done) &
job_rates=$!

# Model tests of both steppings, side by side
model_tests() {
  python3 -m unittest model.test_model > build/ci/model.log 2>&1 &
  local first=$!
  python3 -m unittest model.test_v2 > build/ci/model_v2.log 2>&1
  local second=$?
  wait "$first"
  local status=$?
  tail -1 build/ci/model.log build/ci/model_v2.log
  [ "$status" -eq 0 ] && [ "$second" -eq 0 ]
}
step "model" model_tests

# Proof that no write queue of the revision-B lane overflows
step "write queues of revision B" make formal-revb

# Flow chain
step "flow through global placement" make ci-flow THREADS="$chain"
step "equivalence of the placed lane" make ci-equivalence THREADS="$chain" EQUIVALENCE_THREADS="$chain"
step "synthesis of walker and top" make synth-walker synth-top THREADS="$chain"
step "early ncs_lane" signoff_step early_ncs_lane signoff/ncs_lane.toml --early build/lane/global_place.def -j "$chain"
step "early ncs_walker" signoff_step early_ncs_walker signoff/ncs_walker.toml --early build/walker/synth.v -j "$chain"
step "early ncs_top" signoff_step early_ncs_top signoff/ncs_top.toml --early build/top/synth.v -j "$chain"
step "floorplan targets" make check-floorplan THREADS="$chain"

for level in "${function_runs[@]}"; do
  eval "job=\$job_$level"
  echo "=== function $level"
  wait "$job"
  status=$?
  grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF' "build/ci/function_$level.log"
  record "function $level" $status "$(cat "build/ci/function_$level.seconds" 2>/dev/null || echo 0)"
done

wait "$job_rates"
for name in "${RATE_STEPS[@]}"; do
  echo "=== ${name//_/ }"
  status=$(cat "build/ci/$name.status" 2>/dev/null || echo "no status")
  grep -E '^(  Revision|LISTED MISS|FAIL|rate regression|null scan)' "build/ci/$name.log" | grep -v '^  Revision [AB]: '
  [ "$status" = 0 ]
  record "${name//_/ }" $? "$(cat "build/ci/$name.seconds" 2>/dev/null || echo 0)"
done

echo "=== longest steps"
printf '%s\n' "${timings[@]}" | sort -rn | head -6
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
