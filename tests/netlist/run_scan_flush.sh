#!/usr/bin/env bash
# Scan flush of the cac_top netlist

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fault=""
if [ "${1:-}" = "--fault" ]; then
  fault=${2:-}
  shift 2 || true
  case $fault in
    swap | skip) ;;
    *) echo "FAIL: --fault takes swap or skip"; exit 1 ;;
  esac
fi
if [ $# -ne 2 ]; then
  echo "usage: $0 [--fault swap|skip] NETLIST CHAINS"
  echo "FAIL: expected a netlist and a chain list"
  exit 1
fi
netlist=$1
chains=$2
work=$root/build/netsim/scan_flush${fault:+_$fault}

fail() {
  echo "FAIL: $*"
  exit 1
}

for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$chains" ] || fail "chain list $chains is missing"
for model in fakeram7_2048x39 fakeram7_256x32 cac_tsense; do
  [ -f "$root/sim/$model.sv" ] || fail "model sim/$model.sv is missing"
done

# Copy the inputs, since the flow can rewrite them during the run
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"
cp "$chains" "$work/scan_chains.txt"
echo "flush: netlist $netlist"
echo "flush: chains $chains"

# Break one chain on request
if [ -n "$fault" ]; then
  python3 "$here/netlist_fault.py" "scan-$fault" "$work/netlist.v" "$work/scan_chains.txt" "$work/netlist_fault.v" ||
    fail "fault injection"
  mv "$work/netlist_fault.v" "$work/netlist.v"
fi

"$here/cell_models.sh" "$work/netlist.v" "$work/cells" || exit 1

# Write a pseudo-random sequence per chain, about twice the longest chain
cycles=$(python3 "$here/scan_flush_check.py" patterns "$work/scan_chains.txt" "$work/patterns.txt") ||
  fail "cannot read the chain list: ${cycles#error: }"
echo "flush: $cycles shift cycles"

# Build with Verilator, since Icarus needs about ten minutes for the shift
# The DFG pass is turned off and the C++ compiled at -O1 to keep the build near three minutes.
echo "build: verilator, log in $work/build.log"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -fno-dfg -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush_tb \
    "$here/scan_flush_tb.v" "$work/netlist.v" "$work/cells/cells.v" "$here/icg_cell.v" \
    "$root/sim/fakeram7_2048x39.sv" "$root/sim/fakeram7_256x32.sv" "$root/sim/cac_tsense.sv" \
    > "$work/build.log" 2>&1; then
  grep -m 10 "%Error" "$work/build.log"
  fail "Verilator could not build the netlist, see $work/build.log"
fi
echo "build: done in $(( $(date +%s) - start )) s"

# Shift and compare
echo "run: shift with scan_mode and scan_en at 1, every clock at 100 MHz"
"$work/obj/scan_flush_tb" +cycles="$cycles" +patterns="$work/patterns.txt" +results="$work/results.txt" \
  > "$work/run.log" 2>&1
status=$?
grep -v "^- " "$work/run.log"
if [ $status -ne 0 ] || ! grep -q "^shift: done" "$work/run.log"; then
  fail "the shift did not finish, see $work/run.log"
fi
python3 "$here/scan_flush_check.py" check "$work/scan_chains.txt" "$work/netlist.v" "$work/results.txt" ||
  fail "scan chains differ from $chains"
echo "PASS"
