#!/usr/bin/env bash
# ECO corner spacing case

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: corner_case.sh FINAL_ODB ECO_NETS WORK_DIR" >&2
    exit 2
fi
final=$(realpath "$1")
eco_nets=$(realpath "$2")
work=$3
here=$(cd "$(dirname "$0")" && pwd)
case_py=$here/corner_case.py
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef

# Set the window and the changed nets that lie wholly inside it
window="250.0 242.5 268.5 263.5"
routed="eco_control_dropped _030182_ _029050_ _029054_ _030222_"
neighbours="_030216_ _030213_ u_smooth/_17944_ u_smooth/_17913_"

mkdir -p "$work"
cd "$work"

# Write the session scripts
cat > read_crop.tcl <<EOF
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
read_def \$::env(CROP).def
set_thread_count 2
EOF
cat > check_crop.tcl <<'EOF'
source read_crop.tcl
drt::check_drc -output_file $::env(CROP)_check.rpt
EOF
cat > route_crop.tcl <<'EOF'
source read_crop.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
global_route
detailed_route -output_drc $::env(CROP)_drc.rpt -verbose 1 -droute_end_iter 12
write_db $::env(CROP)_routed.odb
EOF

# Run the own check on the final layout, which must fail
echo "corner_case: own check of the final layout"
openroad -python -exit "$case_py" dump "$final" final.tsv --window $window > dump_final.log 2>&1 || { tail dump_final.log; exit 1; }
if python3 "$case_py" check final.tsv --changed $(cat "$eco_nets") | tee check_final.txt; then
    echo "corner_case: the own check passed the final layout, which sign-off rejects"
    exit 1
fi

# Cut the crops, two at a time
echo "corner_case: cutting the crops"
crop() {
    openroad -python -exit "$case_py" crop "$final" "$@" --window $window > "$1.log" 2>&1 || { tail "$1.log"; return 1; }
    tail -1 "$1.log"
}
crop keep_none --keep $routed & first=$!
crop keep_core --keep $routed --shape COREWIRE & second=$!
wait $first && wait $second
crop plain_none --keep $routed --plain $neighbours & first=$!
crop route_none --route $routed & second=$!
wait $first && wait $second
crop route_core --route $routed --shape COREWIRE

# Run the router's checker on the kept wires
for name in keep_none keep_core plain_none; do
    echo "corner_case: router check of $name"
    CROP=$name openroad -no_splash -exit check_crop.tcl > "$name.check.log" 2>&1 || { tail "$name.check.log"; exit 1; }
    [ -f "${name}_check.rpt" ] || { echo "corner_case: no report from the router check of $name"; exit 1; }
    grep -A2 "Corner Spacing" "${name}_check.rpt" | grep "srcs\|bbox" || true
done

# Route the changed nets again and measure the result
status=0
for name in route_none route_core; do
    echo "corner_case: routing $name"
    CROP=$name openroad -no_splash -exit route_crop.tcl > "$name.route.log" 2>&1 || { tail "$name.route.log"; exit 1; }
    grep "Number of violations" "$name.route.log" | tail -1
    openroad -python -exit "$case_py" dump "${name}_routed.odb" "$name.tsv" > "$name.dump.log" 2>&1 || { tail "$name.dump.log"; exit 1; }
    if python3 "$case_py" check "$name.tsv" --changed $routed | tee "check_$name.txt"; then
        echo "corner_case: $name has no corner pair with a routed net"
    else
        echo "corner_case: $name has corner pairs with a routed net"
        [ "$name" = route_none ] || status=1
    fi
done

# Summarize
echo
printf "%-11s %-9s %-22s %s\n" crop "held as" "router corner markers" "own check fails"
for name in keep_none keep_core plain_none route_none route_core; do
    shape=NONE
    case $name in *_core) shape=COREWIRE ;; esac
    if [ -f "${name}_check.rpt" ]; then
        markers=$(grep -c "Corner Spacing" "${name}_check.rpt" || true)
        fails=-
    else
        markers=$(grep -c "Corner Spacing" "${name}_drc.rpt" || true)
        fails=$(awk '/corner pairs under/ {print $(NF-4)}' "check_$name.txt")
    fi
    printf "%-11s %-9s %-22s %s\n" "$name" "$shape" "$markers" "$fails"
done
exit $status
