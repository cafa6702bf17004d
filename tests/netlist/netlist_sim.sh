# Icarus setup for the netlist simulations

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "FAIL: $*"
  exit 1
}

# Read the arguments
# The calling script sets bench (the name of its testbench and work folder), label (its log
# prefix), fault_kind (the one value that --fault takes) and fault_edit (the netlist_fault.py
# edit and its target).
fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=${2:-}
  shift 2 || true
  [ "$fault" = "$fault_kind" ] || { echo "FAIL: --fault takes $fault_kind"; exit 1; }
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--fault $fault_kind] NETLIST"
  echo "FAIL: expected a netlist"
  exit 1
fi
netlist=$1
work=$root/build/netsim/$bench${fault:+_$fault}

# Check the tools and models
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
echo "$label: netlist $netlist"

# Plant the fault on request
if [ -n "$fault" ]; then
  python3 "$here/netlist_fault.py" "${fault_edit[0]}" "$work/netlist.v" "${fault_edit[1]}" "$work/netlist_fault.v" ||
    fail "fault injection"
  mv "$work/netlist_fault.v" "$work/netlist.v"
fi

"$here/cell_models.sh" "$work/netlist.v" "$work/cells" || exit 1

# Compile the testbench and the netlist, with the SRAM models from the folder given
netlist_compile() {
  echo "compile: iverilog, log in $work/compile.log"
  if ! iverilog -g2012 -s "${bench}_tb" -o "$work/$bench.vvp" \
      "$here/${bench}_tb.v" "$work/netlist.v" "$work/cells/cells.v" "$here/icg_cell.v" \
      "$1/fakeram7_2048x39.sv" "$1/fakeram7_256x32.sv" "$root/sim/cac_tsense.sv" \
      > "$work/compile.log" 2>&1; then
    head -n 10 "$work/compile.log"
    fail "Icarus could not compile the netlist, see $work/compile.log"
  fi
}

# Simulate and print the log
netlist_run() {
  vvp -n "$work/$bench.vvp" > "$work/run.log" 2>&1
  run_status=$?
  cat "$work/run.log"
}

# Fail unless the testbench reached its end
netlist_finished() {
  if [ $run_status -ne 0 ] || ! grep -q "^bench: " "$work/run.log" || grep -q "^bench: timeout" "$work/run.log"; then
    fail "the simulation did not finish, see $work/run.log"
  fi
}
