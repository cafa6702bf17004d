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

# Require a verdict line from signoff that is not a failure
signoff_ok() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && ! grep -q "^FAIL " "$log"
}

mkdir -p build/ci

# Start the flow through global placement beside the source checks
# Neither waits for the other, and together they take about as long as the longer one.
rm -f build/ci/flow.status
( make flow-ci > build/ci/flow.log 2>&1; echo $? > build/ci/flow.status ) &
flow_job=$!

# Report the flow's log and status
flow_result() {
  wait "$flow_job"
  cat build/ci/flow.log
  [ "$(cat build/ci/flow.status 2>/dev/null)" = 0 ]
}

# Model, with the committed cases held to it
check model python3 model/test_model.py

# Unit benches
check unit-control tests/unit/run_control.sh
check unit-pipe tests/unit/run_pipe.sh rtl
check unit-smooth tests/unit/run_smooth.sh
check unit-correction tests/unit/run_correction.sh sim

# Sign-off of the sources: lock, design, bench, mutants and coverage
check signoff-function signoff_ok build/ci/function.log run signoff/cac.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# Flow through global placement with its own checks
check flow flow_result

# Constraints and taps on the placed database
check signoff-early signoff_ok build/ci/early.log run signoff/cac.toml --early build/cac/results/asap7/cac/base/3_3_place_gp.odb

echo "ci: failed checks: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
