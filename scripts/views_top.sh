#!/usr/bin/env bash
# Two abutted timing models on the fabric links

set -euo pipefail
cd "$(dirname "$0")/.."
views=${VIEWS_DIR:-build/cac/views}
out=${VIEWS_TOP_DIR:-build/cac/views_top}
corners=${VIEWS_TOP_CORNERS:-SS FF}
offsets=${VIEWS_TOP_OFFSETS:--8 0 8}
clock=${VIEWS_TOP_CLOCK:-propagated}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "views_top: FAILED: $*"
  exit 1
}

# Check the inputs
command -v sta > /dev/null || fail "no sta on the path"
for corner in $corners; do
  for file in "$views/lib/cac_top_func_${corner,,}.lib" "$views/work/model_func_$corner.tsv" "$views/work/block_func_$corner.tsv"; do
    [ -s "$file" ] || fail "missing $file"
  done
  ls $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib* > /dev/null 2>&1 || fail "no INVBUF library at $corner in $lib_dir"
done
mkdir -p "$out"
echo "views_top: reading the models in $(realpath "$views")"

# Write the pair
# The west block's fabric outputs and credit inputs meet the east block's fabric inputs and credit
# outputs. Clocks and resets are shared, the pixel, ring and scan inputs tied off, and the pixel,
# ring and scan outputs left open.
netlist=${VIEWS_TOP_NETLIST:-$out/cac_views_pair.v}
if [ -z "${VIEWS_TOP_NETLIST:-}" ]; then
  instance() {
    local name=$1 node=$2 fab_in=$3 valid_in=$4 credit_out=$5 fab_out=$6 valid_out=$7 credit_in=$8
    cat <<EOF

  cac_top $name (.clk_fab(clk_fab), .clk_pix(clk_pix), .clk_ring(clk_ring),
    .rst_fab_n(rst_fab_n), .rst_pix_n(rst_pix_n), .rst_ring_n(rst_ring_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out(),
    .pix_in_tdata(36'h0), .pix_in_tvalid(1'b0), .pix_in_tuser(1'b0), .pix_in_tlast(1'b0),
    .pix_out_tdata(), .pix_out_tvalid(), .pix_out_tuser(), .pix_out_tlast(),
    .ring_in_data(16'h0000), .ring_in_valid(1'b0), .ring_in_sop(1'b0), .ring_node_id(4'd$node),
    .ring_out_data(), .ring_out_valid(), .ring_out_sop(),
    .fab_in_data($fab_in), .fab_in_valid($valid_in), .fab_crd_out($credit_out),
    .fab_out_data($fab_out), .fab_out_valid($valid_out), .fab_crd_in($credit_in));
EOF
  }
  {
    cat <<EOF
// Two cac_top blocks abutted west to east, written by scripts/views_top.sh
module cac_views_pair (clk_fab, clk_pix, clk_ring, rst_fab_n, rst_pix_n, rst_ring_n,
    fab_in_data, fab_in_valid, fab_crd_out, fab_out_data, fab_out_valid, fab_crd_in);
  input clk_fab;
  input clk_pix;
  input clk_ring;
  input rst_fab_n;
  input rst_pix_n;
  input rst_ring_n;
  input [575:0] fab_in_data;
  input fab_in_valid;
  output [7:0] fab_crd_out;
  output [575:0] fab_out_data;
  output fab_out_valid;
  input [7:0] fab_crd_in;
  wire [575:0] link_data;
  wire link_valid;
  wire [7:0] link_credit;
EOF
    instance west 1 fab_in_data fab_in_valid fab_crd_out link_data link_valid link_credit
    instance east 2 link_data link_valid link_credit fab_out_data fab_out_valid fab_crd_in
    echo "endmodule"
  } > "$netlist"
fi

# Time the links, one corner a session
failed=""
for corner in $corners; do
  log=$out/links_$corner.log
  echo "views_top: timing the links at $corner"
  status=0
  VIEWS_TOP_CORNER=$corner VIEWS_TOP_MODEL=$views/lib/cac_top_func_${corner,,}.lib \
    VIEWS_TOP_BUFFER_LIB=$(ls $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib* | head -1) \
    VIEWS_TOP_NETLIST=$netlist VIEWS_TOP_MODEL_PORTS=$views/work/model_func_$corner.tsv \
    VIEWS_TOP_BLOCK_PORTS=$views/work/block_func_$corner.tsv VIEWS_TOP_OFFSETS="$offsets" \
    VIEWS_TOP_CLOCK=$clock sta -no_splash -threads 3 -exit flow/views_top.tcl > "$log" 2>&1 || status=$?
  grep "^views_top: " "$log" || true
  if [ $status -ne 0 ] || ! grep -q "^views_top: $corner: passed$" "$log"; then
    grep -E "^(Error|Warning)" "$log" | head -5 || true
    failed="$failed $corner"
  fi
done

[ -z "$failed" ] || fail "at$failed, see $out"
echo "views_top: passed at $corners"
