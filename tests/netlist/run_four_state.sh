#!/usr/bin/env bash
# Four-state reset check of the cac_top netlist

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=${2:-}
  shift 2 || true
  [ "$fault" = reset ] || { echo "FAIL: --fault takes reset"; exit 1; }
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--fault reset] NETLIST"
  echo "FAIL: expected a netlist"
  exit 1
fi
netlist=$1
work=$root/build/netsim/four_state${fault:+_$fault}

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version == *"version 13."* ]] || fail "Icarus Verilog 13 is required, found: $version"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
for model in fakeram7_2048x39 fakeram7_256x32 cac_tsense; do
  [ -f "$root/sim/$model.sv" ] || fail "model sim/$model.sv is missing"
done

# Copy the netlist, since the flow can rewrite it during the run
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"
echo "four-state: netlist $netlist"

# Remove the reset of the pix_out_tvalid register on request
if [ -n "$fault" ]; then
  python3 "$here/netlist_fault.py" reset-loop "$work/netlist.v" pix_out_tvalid "$work/netlist_fault.v" ||
    fail "fault injection"
  mv "$work/netlist_fault.v" "$work/netlist.v"
fi

"$here/cell_models.sh" "$work/netlist.v" "$work/cells" || exit 1

# Drop the random power-up contents of the SRAM models, so the arrays start as X
for model in fakeram7_2048x39 fakeram7_256x32; do
  sed -e '/Power up with random contents/d' -e '/^  initial begin/,/^  end$/d' "$root/sim/$model.sv" > "$work/$model.sv"
  if grep -q -e "initial" -e "urandom" "$work/$model.sv" || ! grep -q "^module $model" "$work/$model.sv"; then
    fail "could not remove the power-up contents from sim/$model.sv"
  fi
done
echo "four-state: SRAM models without initial contents in $work"

# Compile with Icarus
echo "compile: iverilog, log in $work/compile.log"
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    "$here/four_state_tb.v" "$work/netlist.v" "$work/cells/cells.v" "$here/icg_cell.v" \
    "$work/fakeram7_2048x39.sv" "$work/fakeram7_256x32.sv" "$root/sim/cac_tsense.sv" \
    > "$work/compile.log" 2>&1; then
  head -n 10 "$work/compile.log"
  fail "Icarus could not compile the netlist, see $work/compile.log"
fi

# Reset with the minimum low times, then sample the control outputs
# The control outputs are pix_out_tvalid, pix_out_tuser, pix_out_tlast, scan_out, fab_out_valid,
# fab_crd_out, ring_out_valid and ring_out_sop. The data outputs are left out: pix_out_tdata comes
# from SRAMs and registers without reset, and fab_out_data and ring_out_data from stages without one.
echo "run: vvp, clk_pix 841.75 ps, clk_fab 1000 ps, clk_ring 10000 ps, inputs idle"
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ $status -ne 0 ] || ! grep -q "^bench: " "$work/run.log" || grep -q "^bench: timeout" "$work/run.log"; then
  fail "the simulation did not finish, see $work/run.log"
fi
if ! grep -q "^bench: every control output known" "$work/run.log"; then
  fail "control outputs X or Z after reset: $(sed -n 's/^output \([^:]*\): X.*/\1/p' "$work/run.log" | paste -sd ' ')"
fi
echo "PASS"
