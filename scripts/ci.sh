#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# Run one named check and count it
check() {
  local name=$1
  shift
  echo "ci: ${name}: running"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name}: FAILED after $(( $(date +%s) - start )) s"
  fi
}

# Run one named check with its output in build/ci/NAME.log, for a check in the background
logged() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "ci: ${name}: started"
  "$@" > "build/ci/${name}.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "build/ci/${name}.status"
}

# Print the log of a check that ran in the background, and count it
# A missing status file counts as a failure.
report() {
  local name=$1
  local status=1 seconds=0
  echo "ci: ${name}: log"
  cat "build/ci/${name}.log" 2>/dev/null
  read -r status seconds 2>/dev/null < "build/ci/${name}.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ci: ${name}: passed in ${seconds} s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: ${name}: FAILED after ${seconds} s"
  fi
}

# Require a verdict line from signoff that is not a failure
signoff_ok() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && ! grep -q "^FAIL " "$log"
}

# Early sign-off of the placed database, which fails when the flow did not place it
early() {
  if [ "$(cat build/ci/place.status 2>/dev/null)" != 0 ]; then
    echo "ci: no placed database, because the flow stopped before global placement ended"
    return 1
  fi
  signoff_ok build/ci/early.log run signoff/cac.toml --early build/cac/results/asap7/cac/base/3_3_place_gp.odb
}

mkdir -p build/ci
rm -f build/ci/*.status

# Start the flow through global placement beside the source checks
# It is the longest job, so it starts first. Once the database is placed, the flow's own checks,
# the early sign-off and the timed register pins check run side by side.
echo "ci: flow: started"
(
  start=$(date +%s)
  make global-place > build/ci/flow.log 2>&1
  status=$?
  echo "$status" > build/ci/place.status
  logged signoff-early early &
  logged timed-pins scripts/check_timed_pins.sh build/cac/results/asap7/cac/base/3_3_place_gp.odb build/ci/timed_pins 0 &
  if [ "$status" = 0 ]; then
    make flow-ci >> build/ci/flow.log 2>&1
    status=$?
  fi
  echo "$status $(( $(date +%s) - start ))" > build/ci/flow.status
  wait
) &
flow_job=$!

# Start the sign-off of the sources, the longest source check
# Its Verilator builds and mutant runs take most of the threads that the flow leaves.
logged signoff-function signoff_ok build/ci/function.log run signoff/cac.toml \
  --only lock,design,bench,mutants,coverage --out build/signoff/function &
function_job=$!

# Model, with the committed cases held to it
check model python3 model/test_model.py

# Unit benches
check unit-control tests/unit/run_control.sh
check unit-pipe tests/unit/run_pipe.sh rtl
check unit-smooth tests/unit/run_smooth.sh
check unit-correction tests/unit/run_correction.sh sim

# Sign-off of the sources: lock, design, bench, mutants and coverage
wait "$function_job"
report signoff-function

# Flow through global placement with its own checks, and constraints and taps on the placed database
wait "$flow_job"
report flow
report signoff-early
report timed-pins

echo "ci: failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
