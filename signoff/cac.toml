# Mainmast-CAC sign-off
include = ["signoff/cac.limits.toml", "signoff/cac_bumps.toml"]
design = "design.json"

# The final database by default; -D stage=5_1_grt judges the netlist of an earlier stage
[vars]
stage = "6_final"

[files]
synth = "build/cac/results/asap7/cac/base/1_2_yosys.v"
odb = "build/cac/results/asap7/cac/base/$stage.odb"
gds = "build/cac/results/asap7/cac/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/cac_func.sdc", "flow/constraints/cac_scan.sdc", "flow/constraints/cac_tree.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cac_shift.sdc", "flow/constraints/cac_scan.sdc", "flow/constraints/cac_tree.sdc"]

# Line buffer and lens table SRAMs, timed by copies of the kit's views without power
# (scripts/strip_macro_power.py), because their power is added from [power] macro_mw
[[macro]]
name = "fakeram7_2048x39"
lib = { slow = "build/views/fakeram7_2048x39.lib", typical = "build/views/fakeram7_2048x39.lib", fast = "build/views/fakeram7_2048x39.lib" }
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/views/fakeram7_256x32.lib", typical = "build/views/fakeram7_256x32.lib", fast = "build/views/fakeram7_256x32.lib" }
model = ["sim/fakeram7_256x32.sv"]

# Thermal and supply sensor, a black box with no GDS
[[macro]]
name = "cac_tsense"
lef = "views/cac_tsense.lef"
lib = { slow = "views/cac_tsense_ss.lib", typical = "views/cac_tsense_tt.lib", fast = "views/cac_tsense_ff.lib" }
model = ["sim/cac_tsense.sv"]

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets as synchronous inputs; the shift SDC times rst_fab_n against clk_fab"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_ring_n"]
to = ["u_cdc.u_pixel_reset_sync.first", "u_cdc.u_ring_reset_sync.first"]
modes = ["shift"]
reason = "scan_mode drives each domain's reset from its port, and cac_cdc carries it into the other domain through a two-stage synchronizer, as in operation"

# Scan enable
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable is held at 0 in operation and moves only between shift and capture, with the clocks stopped"

# Two-stage synchronizers in cac_cdc: each domain's reset into the other, the capture and request handshakes,
# and parity_invert (CONTROL bit 1)
[[crossing]]
scheme = "synchroniser"
from = [
  "u_reset_pix.second*",
  "u_reset_ring.second*",
  "u_cdc.capture_request*",
  "u_cdc.capture_busy*",
  "u_cdc.ring_request*",
  "u_cdc.pixel_acknowledge*",
  "u_ring.control[1]*",
]
reason = "single-bit levels, each through a two-stage cac_sync into the other domain"

# Words held still by the handshakes. Synthesis names the spatial and luma tables after the ring_config
# output that they drive.
[[crossing]]
scheme = "qualified"
from = [
  "u_ring.control[0]*",
  "u_ring.frame_height*",
  "u_ring.center_x*",
  "u_ring.center_y*",
  "u_ring.radius_shift*",
  "u_ring.blend_weight*",
  "u_ring.lum_shift*",
  "u_ring.ring_config*",
  "u_ring.request_address*",
  "u_ring.request_is_write*",
  "u_ring.write_low*",
  "u_ring.write_high*",
  "u_cdc.pixel_response_*",
]
reason = "registers copied into the shadows after the capture acknowledge, the request taken after the synchronized request, and the response taken after the synchronized acknowledge; each held from request to acknowledge"

# Power-up with every reset at its minimum length, from a random start and from all ones. The bench
# list in design.json is at the limit of twelve runs, so these runs of the same bench stand here.
[[extra_bench]]
top = "cac_tb"
files = ["tb/cac_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=power_up +verilator+rand+reset+2 +verilator+seed+5",
  "+test=power_up +verilator+rand+reset+1",
]

# Code that no legal input reaches
[[coverage.exclude]]
module = "cac_cdc"
text = ["default: begin"]
reason = "ring_state is only ever assigned its three named encodings, so the case default is unreachable"

[[coverage.exclude]]
module = "cac_input"
text = ["default: begin"]
reason = "the unique case lists all five states that state is ever assigned, so its default is unreachable"

[[coverage.exclude]]
module = "cac_ring"
text = ["end else if (payload_consumed) begin"]
reason = "a packet's flits arrive in consecutive cycles, so a write request never sees an empty cycle between its header and its data flits"

# Scan, stitched in the layout flow
# Synthesis replaces the response header's valid bit, which every write sets to 1, by a constant.
# The register has no reset, so the two differ only until the first response header is written,
# and ring_out_data reads the header only after that.
[[retimed]]
registers = ["u_ring.reply_header[11]"]
reason = "every write of the response header sets its valid bit to 1, so synthesis ties it to 1; it differs from the RTL only before the first response, which ring_out_data never shows"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches sixteen chains after synthesis"

[power]
workload = "test=workload"

# The bump feed points in signoff/cac_bumps.toml are a copy of the flow's (make bumps)
[[rebuilt]]
committed = "signoff/cac_bumps.toml"
built = "build/cac/reports/asap7/cac/base/bumps.toml"
