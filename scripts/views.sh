#!/usr/bin/env bash
# Hand-over views of the routed block

set -euo pipefail
cd "$(dirname "$0")/.."
results=${VIEWS_RESULTS:-build/cac/results/asap7/cac/base}
out=${VIEWS_DIR:-build/cac/views}
spef=${VIEWS_SPEF:-}
python=${PYTHON:-python3}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
corners="SS TT FF"
start=$(date +%s)
commit=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain --untracked-files=no)" ] || commit="$commit with local changes"

step() {
  echo "views: $*"
}

fail() {
  echo "views: FAILED: $*"
  exit 1
}

# Liberty files of one corner, standard cells in the three flavours, SRAMs and sensor
corner_libs() {
  local corner=$1 vt group
  for vt in RVT LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      ls $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*
    done
  done
  echo $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeram7_256x32.lib views/cac_tsense_${corner,,}.lib
}

# Check the inputs
# The flow's 6_final.sdc is not handed over: it holds the flow's own false path on scan_en.
for file in 6_final.odb 6_final.v 6_final.gds; do
  [ -f "$results/$file" ] || fail "missing $results/$file"
done
rm -rf "$out"
mkdir -p "$out"/{gds,netlist,lef,lib,spef,sdc,sensor,work,logs}
work=$out/work
logs=$out/logs
step "building from $(realpath "$results")"

# Extract the parasitics
# Sign-off's configuration names the default database (build/cac), so another layout brings its own.
if [ -z "$spef" ]; then
  if [ "$(realpath -m "$results")" != "$(realpath -m build/cac/results/asap7/cac/base)" ]; then
    fail "sign-off extracts build/cac only; give VIEWS_SPEF for $results"
  fi
  step "extracting with signoff run --only parasitics"
  signoff run signoff/cac.toml --only parasitics --out "$work/signoff" > "$logs/parasitics.log" 2>&1 ||
    fail "parasitics, see $logs/parasitics.log"
  spef=$work/signoff/parasitics
fi
for corner in $corners; do
  [ -f "$spef/$corner.spef" ] || fail "missing $spef/$corner.spef"
  cp "$spef/$corner.spef" "$out/spef/cac_top_$corner.spef"
done

# Copy the layout, the netlist without physical cells and the sensor's views
cp "$results/6_final.gds" "$out/gds/cac_top.gds"
cp "$results/6_final.v" "$out/netlist/cac_top.v"
cp views/cac_tsense.lef views/cac_tsense_{ss,tt,ff}.lib sim/cac_tsense.sv "$out/sensor/"

# Write the abstract and the netlist with physical cells
step "writing the abstract LEF and the physical netlist"
VIEWS_ODB=$results/6_final.odb VIEWS_DIR=$work openroad -no_splash -no_init -threads 3 -exit \
  flow/views_layout.tcl > "$logs/layout.log" 2>&1 || fail "layout, see $logs/layout.log"
grep "^Views: " "$logs/layout.log"
mv "$work/cac_top.lef" "$out/lef/"
mv "$work/cac_top_physical.v" "$out/netlist/"

# Write the constraints of each mode on the layout at TT
# The sessions run one after the other, since each takes about 2 GB to read the database.
for mode in func shift; do
  step "writing the $mode constraints"
  sources="flow/constraints/cac_$mode.sdc flow/constraints/cac_scan.sdc flow/constraints/cac_tree.sdc"
  VIEWS_LIBS="$(corner_libs TT)" VIEWS_ODB=$results/6_final.odb VIEWS_SPEF_FILE=$spef/TT.spef \
    VIEWS_SDC_FILES="$sources" VIEWS_OUT=$work/written_$mode.sdc \
    openroad -no_splash -no_init -threads 3 -exit flow/views_sdc.tcl > "$logs/sdc_$mode.log" 2>&1 ||
    fail "$mode constraints, see $logs/sdc_$mode.log"
  $python scripts/views_sdc.py "$work/written_$mode.sdc" \
    --header "Mode $mode of cac_top, written by flow/views_sdc.tcl from $sources on $(realpath "$results")/6_final.odb" \
    --handover "$out/sdc/cac_top_$mode.sdc" --model "$work/model_$mode.sdc"
done
cp flow/constraints/cac_{func,shift,scan,tree}.sdc "$out/sdc/"

# Cut the output nets out of each corner's parasitics, for the clock-to-output tables
for corner in $corners; do
  $python scripts/views_model.py spef "$spef/$corner.spef" "$work/outputs_$corner.spef" ||
    fail "output nets at $corner"
done
$python scripts/views_compare.py wrapper "$results/6_final.v" "$work/cac_views_top.v"

# Write the timing models of one mode and compare them with the block, corner by corner
# Each corner has a session of its own, since with several corners loaded a model takes the slow
# corner's clock-to-output. The model's session writes it with write_timing_model, which leaves the
# derates out, and measures the block's derated setup and hold and its latest and earliest
# clock-to-output at the tables' loads. scripts/views_model.py puts these into a latest model and
# an early model for read_liberty -min. The block's port timing for the comparison comes from a
# session of its own. The status is 2 where a model differs from the block.
mode_models() {
  local mode=$1 corner name library differs=0
  for corner in $corners; do
    step "writing the $mode timing models at $corner"
    name=${mode}_$corner
    library=cac_top_${mode}_${corner,,}
    VIEWS_LIBS="$(corner_libs $corner)" VIEWS_NETLIST=$results/6_final.v VIEWS_SPEF_FILE=$spef/$corner.spef \
      VIEWS_OUTPUT_SPEF=$work/outputs_$corner.spef VIEWS_SDC=$work/model_$mode.sdc \
      VIEWS_LIBRARY=$library VIEWS_OUT=$work/native_$name.lib VIEWS_CHECKS=$work/checks_$name.tsv \
      VIEWS_TABLES=$work/outputs_$name.tsv VIEWS_EARLY_TABLES=$work/outputs_early_$name.tsv \
      sta -no_splash -threads 3 -exit flow/views_model.tcl > "$logs/model_$name.log" 2>&1 ||
      fail "$mode model at $corner, see $logs/model_$name.log"
    grep "^Views: " "$logs/model_$name.log"
    [ -s "$work/native_$name.lib" ] || fail "no $mode model at $corner"
    $python scripts/views_model.py tables "$work/native_$name.lib" --checks "$work/checks_$name.tsv" \
      --latest "$work/outputs_$name.tsv" --earliest "$work/outputs_early_$name.tsv" \
      --sdc "$work/model_$mode.sdc" --out "$out/lib/$library.lib" --early-out "$out/lib/${library}_early.lib" ||
      fail "derated $mode models at $corner"

    # Time the block's ports, then read the latest model alone and the pair as a top reads them
    step "comparing the $mode models with the block at $corner"
    VIEWS_SIDE=block VIEWS_LIBS="$(corner_libs $corner)" VIEWS_NETLIST=$results/6_final.v \
      VIEWS_SPEF_FILE=$spef/$corner.spef VIEWS_SDC=$work/model_$mode.sdc VIEWS_OUT=$work/block_$name.tsv \
      sta -no_splash -threads 3 -exit flow/views_ports.tcl > "$logs/block_$name.log" 2>&1 ||
      fail "$mode block port timing at $corner, see $logs/block_$name.log"
    VIEWS_SIDE=model VIEWS_MODEL=$out/lib/$library.lib VIEWS_NETLIST=$work/cac_views_top.v \
      VIEWS_SDC=$work/model_$mode.sdc VIEWS_OUT=$work/model_$name.tsv \
      sta -no_splash -exit flow/views_ports.tcl > "$logs/model_ports_$name.log" 2>&1 ||
      fail "$mode model port timing at $corner, see $logs/model_ports_$name.log"
    $python scripts/views_compare.py compare "$work/block_$name.tsv" "$work/model_$name.tsv" \
      --mode $mode --corner $corner --table "$work/compare_$name.rst" || differs=2
    VIEWS_SIDE=model VIEWS_MODEL=$out/lib/$library.lib VIEWS_MODEL_EARLY=$out/lib/${library}_early.lib \
      VIEWS_NETLIST=$work/cac_views_top.v VIEWS_SDC=$work/model_$mode.sdc VIEWS_OUT=$work/model_early_$name.tsv \
      sta -no_splash -exit flow/views_ports.tcl > "$logs/model_early_ports_$name.log" 2>&1 ||
      fail "$mode model pair port timing at $corner, see $logs/model_early_ports_$name.log"
    $python scripts/views_compare.py compare "$work/block_$name.tsv" "$work/model_early_$name.tsv" \
      --mode $mode --corner $corner --early --table "$work/compare_early_$name.rst" || differs=2
  done
  return $differs
}

# Write the models of the two modes side by side, about 3 GB together
declare -A models
for mode in func shift; do
  step "writing and comparing the $mode timing models, see $logs/models_$mode.log"
  mode_models $mode > "$logs/models_$mode.log" 2>&1 &
  models[$mode]=$!
done
compared=0
for mode in func shift; do
  status=0
  wait "${models[$mode]}" || status=$?
  cat "$logs/models_$mode.log"
  [ $status -eq 0 ] || [ $status -eq 2 ] || fail "$mode timing models, see $logs/models_$mode.log"
  [ $status -eq 0 ] || compared=1
done

# Say what the folder holds and where it comes from
cat > "$out/README.rst" <<EOF
cac_top hand-over views
=======================

Built by \`\`make views\`\` at commit $commit from $(realpath "$results")/6_final.odb
(sha256 $(sha256sum "$results/6_final.odb" | cut -c1-16)) with the parasitics in $(realpath "$spef").

- gds/cac_top.gds: the final layout. The SRAM cells are empty, because the kit has no layout
  for its fakeram macros, and the sensor cac_tsense is an empty cell (a black box).
- netlist/cac_top.v: the final netlist without taps, fill and decaps; cac_top_physical.v with
  every cell and the supply connections.
- lef/cac_top.lef: the abstract, with VDD, VSS and VDD_TS on M9 and M1 to M7 obstructed.
- lib/cac_top_{func,shift}_{ss,tt,ff}.lib: timing models of modes func and shift with the
  block's sign-off derates in their arcs: setup and hold as the derated block has them, and the
  latest clock-to-output measured on the derated block from 0 to 46 fF outside each output. Read
  them without derates of your own on cac_top. The shift models hold only with scan_mode at 1.
- lib/cac_top_{func,shift}_{ss,tt,ff}_early.lib: the same models with the earliest clock-to-output,
  to be read with read_liberty -min beside the latest model, which is read with -max.
- sdc/cac_top_{func,shift}.sdc: each mode's constraints as read on this layout; the other SDC
  files are their sources.
- spef/cac_top_{SS,TT,FF}.spef: sign-off's extraction.
- sensor/: the sensor's LEF, Liberty and behavioural model.
- work/compare_*.rst: each model, and each pair read with -max and -min, against the block's own
  port timing with its derates.
EOF

# Check the layout views
step "checking the views"
$python scripts/views_check.py "$out" || fail "views check"
[ $compared -eq 0 ] || fail "a timing model differs from the block"
step "done in $(( $(date +%s) - start )) s in $out"
