#!/usr/bin/env bash
# Timed register pins, both modes

set -u
cd "$(dirname "$0")/.."

# Arguments: [ODB [LOG_DIR [TREE]]], TREE 1 for a database with its clock trees (the final one) and 0 before them
odb=${1:-build/cac/results/asap7/cac/base/6_final.odb}
log_dir=${2:-build/own/timed_pins}
tree=${3:-1}
mkdir -p "$log_dir"
echo "timed_pins: $odb, clock trees $tree"

# Start one session for each mode
for mode in func shift; do
  TIMED_MODE=$mode TIMED_ODB=$odb TIMED_TREE=$tree \
    openroad -no_splash -no_init -threads 2 -exit scripts/check_timed_pins.tcl > "$log_dir/$mode.log" 2>&1 &
done
wait

# Report each mode's table and verdict
failures=0
for mode in func shift; do
  grep "^timed_pins: \|ERROR" "$log_dir/$mode.log"
  if ! grep -q "^timed_pins: $mode: RESULT PASS" "$log_dir/$mode.log"; then
    failures=$((failures + 1))
  fi
done
echo "timed_pins: $([ $failures = 0 ] && echo PASS || echo "FAIL ($failures of 2 modes)")"
[ $failures = 0 ]
