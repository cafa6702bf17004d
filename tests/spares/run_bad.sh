#!/usr/bin/env bash
# Spare check on a damaged layout

set -u
cd "$(dirname "$0")/../.."
odb=${1:-build/cac/results/asap7/cac/base/6_final.odb}
plan=${2:-build/cac/reports/asap7/cac/base/spares_plan.tsv}
work=build/own/spares_bad
mkdir -p $work

# Damage a copy: one spare removed, one resized, one moved, one input off its tie, one stray name
echo "run_bad: damaging a copy of $odb"
SPARES_ODB=$odb SPARES_BAD_ODB=$work/bad.odb openroad -exit -no_init tests/spares/make_bad.tcl > $work/make_bad.log 2>&1 ||
  { echo "run_bad: FAIL: could not damage the copy"; tail -5 $work/make_bad.log; exit 1; }
SPARES_ODB=$work/bad.odb SPARES_DUMP=$work/dump.tsv openroad -exit -no_init scripts/check_spares.tcl > $work/dump.log 2>&1 ||
  { echo "run_bad: FAIL: no dump"; tail -5 $work/dump.log; exit 1; }

# Expect the check to fail on each damage
python3 scripts/check_spares.py $work/dump.tsv --plan $plan > $work/check.log 2>&1
status=$?
cat $work/check.log
missed=0
for pattern in "planned spares missing" "spares resized" "further than .* from their planned place" "inputs not tied" "cells named spare_ that the plan lacks"; do
  if ! grep -q "^FAIL .*$pattern" $work/check.log; then
    echo "run_bad: the check missed: $pattern"
    missed=1
  fi
done
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
  echo "run_bad: FAIL: the spare check passed a damaged layout"
  exit 1
fi
echo "run_bad: PASS: the spare check failed the damaged layout on all five damages"
