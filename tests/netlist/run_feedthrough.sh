#!/usr/bin/env bash
# Feedthrough latency of the cac_top netlist

set -u -o pipefail

# Make one data bit skip its first stage on request
bench=feedthrough
label=feedthrough
fault_kind=skip
fault_edit=(feedthrough-skip "fab_out_data[300]")
source "$(dirname "$0")/netlist_sim.sh" "$@" || { echo "FAIL: cannot read netlist_sim.sh"; exit 1; }

start=$(date +%s)
netlist_compile "$root/sim"
echo "compile: done in $(( $(date +%s) - start )) s"

# Words back to back, then random valids and credits, with the other clocks stopped
echo "run: vvp, clk_fab 1000 ps, clk_pix and clk_ring stopped with their resets held"
start=$(date +%s)
netlist_run
echo "run: done in $(( $(date +%s) - start )) s"
netlist_finished
if ! grep -q "^bench: all 585 feedthrough bits exactly 2 clk_fab cycles" "$work/run.log"; then
  fail "$(grep '^bench: ' "$work/run.log")"
fi
echo "PASS"
