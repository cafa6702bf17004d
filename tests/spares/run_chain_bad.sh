#!/usr/bin/env bash
# Layout check on a spare flip-flop put on a scan chain

set -u
cd "$(dirname "$0")/../.."
results=${1:-build/cac/results/asap7/cac/base}
work=build/own/spares_chain_bad
rm -rf $work
mkdir -p $work

# Splice a spare flip-flop into chain 0 of a copy, beside the floorplan that the check reads
ln -s "$(realpath $results/2_floorplan.odb)" $work/2_floorplan.odb
openroad -no_splash -python -exit tests/spares/chain_bad.py $results/6_final.odb $work/6_final.odb > $work/make_bad.log 2>&1
grep -q "^chain_bad: .* written" $work/make_bad.log ||
  { echo "run_chain_bad: FAIL: could not damage the copy"; tail -5 $work/make_bad.log; exit 1; }
cat $work/make_bad.log | grep "^chain_bad"

# Expect the scan chain item to fail on the spare
python3 scripts/check_floorplan.py $work/6_final.odb --final --report $work/check_layout.txt > $work/check.log 2>&1
status=$?
grep -i "scan chains" $work/check_layout.txt
if [ $status -eq 0 ] || ! grep -q "FAIL.*scan chains.*spare flip-flops on a chain" $work/check_layout.txt; then
  echo "run_chain_bad: FAIL: the layout check did not fail the spare flip-flop on a chain"
  exit 1
fi
echo "run_chain_bad: PASS: the layout check failed the spare flip-flop on a chain"
