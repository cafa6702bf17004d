#!/usr/bin/env bash
# Top-level testbench on a netlist

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 NETLIST [FILTER]"
  echo "0 passed, 1 failed"
  exit 1
fi
netlist=$1
only=${2:-}
jobs=${ECO_JOBS:-2}
work=${ECO_BENCH_WORK:-$root/build/eco_trial/bench-netlist}
period_ns=0.84175

fail() {
  echo "bench-netlist: FAIL: $*"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in verilator yosys patch; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "netlist $netlist is missing"

# Copy the testbench with the trial's patch
rm -rf "$work"
mkdir -p "$work"
cp -r tb "$work/"
patch -d "$work" -p1 -s --no-backup-if-mismatch < "$here/tb.patch" || fail "tb.patch does not apply to tb/"
echo "bench-netlist: tb/ with tb.patch in $work/tb"

# Copy the netlist without the tap, filler and decap cells, which have no pins
grep -vE '^\s+[A-Za-z0-9_]+\s+\S+\s*\(\s*\)\s*;' "$netlist" > "$work/netlist.v" || fail "could not copy $netlist"
echo "bench-netlist: netlist $netlist, $(grep -cE '^\s+[A-Za-z0-9_]+_ASAP7_75t_[LRS]+\s' "$work/netlist.v") cells with pins"
"$root/tests/netlist/cell_models.sh" "$work/netlist.v" "$work/cells" || fail "no cell models"

# Build with the package of the RTL, which the testbench imports
echo "bench-netlist: building with Verilator, $jobs jobs, log in $work/build.log"
start=$SECONDS
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -I"$work/tb" \
     --top-module cac_tb --Mdir "$work/obj" -o cac_tb rtl/cac_pkg.sv "$work/netlist.v" "$work/cells/cells.v" \
     tests/netlist/icg_cell.v sim/*.sv "$work/tb/cac_tb.sv" > "$work/build.log" 2>&1; then
  grep -m 20 "%Error" "$work/build.log"
  fail "build failed, see $work/build.log"
fi
echo "bench-netlist: built in $((SECONDS - start)) s"

# Run the runs of tb/runs.txt that match the filter
passed=0
failed=0
total_start=$SECONDS
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  [ -z "$only" ] || [[ "$plusargs" == *"$only"* ]] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/$(echo "$name" | tr ',=' '__').log"
  start=$SECONDS
  # shellcheck disable=SC2086
  "$work/obj/cac_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf "%-60s PASS %5d s\n" "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf "%-60s FAIL %5d s  (%s)\n" "$name" $((SECONDS - start)) "$log"
    grep -m 3 "ERROR\|%Error" "$log" | sed 's/^/    /'
  fi
done < "$work/tb/runs.txt"

[ $((passed + failed)) -gt 0 ] || fail "no run matches '$only'"
echo "bench-netlist: runs took $((SECONDS - total_start)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
