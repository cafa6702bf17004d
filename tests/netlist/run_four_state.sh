#!/usr/bin/env bash
# Four-state reset check of the cac_top netlist

set -u -o pipefail

# Remove the reset of the pix_out_tvalid register on request
bench=four_state
label=four-state
fault_kind=reset
fault_edit=(reset-loop pix_out_tvalid)
source "$(dirname "$0")/netlist_sim.sh" "$@" || { echo "FAIL: cannot read netlist_sim.sh"; exit 1; }

# Drop the random power-up contents of the SRAM models, so the arrays start as X
for model in fakeram7_2048x39 fakeram7_256x32; do
  sed -e '/Power up with random contents/d' -e '/^  initial begin/,/^  end$/d' "$root/sim/$model.sv" > "$work/$model.sv"
  if grep -q -e "initial" -e "urandom" "$work/$model.sv" || ! grep -q "^module $model" "$work/$model.sv"; then
    fail "could not remove the power-up contents from sim/$model.sv"
  fi
done
echo "four-state: SRAM models without initial contents in $work"

netlist_compile "$work"

# Reset with the minimum low times, then sample the control outputs
# The control outputs are pix_out_tvalid, pix_out_tuser, pix_out_tlast, scan_out, fab_out_valid,
# fab_crd_out, ring_out_valid and ring_out_sop. The data outputs are left out: pix_out_tdata comes
# from SRAMs and registers without reset, and fab_out_data and ring_out_data from stages without one.
echo "run: vvp, clk_pix 841.75 ps, clk_fab 1000 ps, clk_ring 10000 ps, inputs idle"
netlist_run
netlist_finished
if ! grep -q "^bench: every control output known" "$work/run.log"; then
  fail "control outputs X or Z after reset: $(sed -n 's/^output \([^:]*\): X.*/\1/p' "$work/run.log" | paste -sd ' ')"
fi
echo "PASS"
