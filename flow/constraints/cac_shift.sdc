# Scan shift mode

# Clocks, every one at the tester's rate
set period 10000

create_clock -name clk_pix -period $period [get_ports clk_pix]
create_clock -name clk_fab -period $period [get_ports clk_fab]
create_clock -name clk_ring -period $period [get_ports clk_ring]

set_clock_uncertainty -setup 25 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clocks come from separate tester channels and stay asynchronous. Keep their paths with -allow_paths, because
# a plain group would also void the bounds on the synchronizers below.
set_clock_groups -asynchronous -allow_paths -group clk_pix -group clk_fab -group clk_ring

# Test mode: scan_mode bypasses the reset synchronizers, so that the tester drives the resets directly. It
# selects only the reset source, so no register loses a path by it; scripts/check_timed_pins.tcl shows that.
set_case_analysis 1 [get_ports scan_mode]

# Scan enable stays free in this mode, so that both the shift paths (to SI) and the capture paths (to D) are
# timed at the tester's rate, and scan_en itself is timed to every scan flip-flop and clock gate. Held at 1,
# the timer would disable the clock arcs of the kit's clock gate (ICGx1: CLK to GCLK, "constant SE=1"), and
# the registers behind the gates would have no timed path, with no warning from check_setup.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and sensor views are the same at every corner, so give their cells twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */cac_tsense}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32 */cac_tsense}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set pixel [at_mean_arrival clk_pix]
set fabric [at_mean_arrival clk_fab]
set ring [at_mean_arrival clk_ring]

# Pixel stream and its reset, which drives the pixel registers directly in this mode
set_input_delay {*}$pixel -min 0 [get_ports {pix_in_* rst_pix_n}]
set_input_delay {*}$pixel -max 4500 [get_ports {pix_in_* rst_pix_n}]
set_output_delay {*}$pixel -min 0 [get_ports {pix_out_*}]
set_output_delay {*}$pixel -max 4500 [get_ports {pix_out_*}]

# Fabric feedthrough and its reset
set_input_delay {*}$fabric -min 0 [get_ports {fab_in_* fab_crd_in* rst_fab_n}]
set_input_delay {*}$fabric -max 4500 [get_ports {fab_in_* fab_crd_in* rst_fab_n}]
set_output_delay {*}$fabric -min 0 [get_ports {fab_out_* fab_crd_out*}]
set_output_delay {*}$fabric -max 4500 [get_ports {fab_out_* fab_crd_out*}]

# Register ring, its static node number and its reset
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_node_id* rst_ring_n}]
set_input_delay {*}$ring -max 4500 [get_ports {ring_in_* ring_node_id* rst_ring_n}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_*}]

# Crossings between the pixel and ring domains, all inside u_cdc
set crossing_bound $period

# Synchronizer first stages
set ring_to_pixel_syncs [get_pins {
  u_cdc*u_ring_reset_sync*first*/D
  u_cdc*u_capture_acknowledge_sync*first*/D
  u_cdc*u_request_sync*first*/D
  u_cdc*u_parity_sync*first*/D
}]
set pixel_to_ring_syncs [get_pins {
  u_cdc*u_pixel_reset_sync*first*/D
  u_cdc*u_capture_request_sync*first*/D
  u_cdc*u_acknowledge_sync*first*/D
}]

# Words that the handshakes hold still: registers and request into the pixel domain, and its response back
set ring_held [get_pins {
  u_cdc*pixel_config*/D
  u_cdc*table_index*/D
  u_cdc*table_data*/D
  u_cdc*table_write*/D
  u_cdc*pixel_response_*/D
}]
set pixel_held [get_pins {u_cdc*pixel_response_*/CLK}]

# Bound every crossing within one period, so that the bits of a held word settle long before the synchronizers
# let the other side sample them, and drop hold, which does not apply between asynchronous clocks
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to $ring_to_pixel_syncs
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_pixel_syncs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_pix] -to $pixel_to_ring_syncs
set_false_path -hold -from [get_clocks clk_pix] -to $pixel_to_ring_syncs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_ring] -to $ring_held
set_false_path -hold -from [get_clocks clk_ring] -to $ring_held
set_max_delay -ignore_clock_latency $crossing_bound -from $pixel_held -to [get_clocks clk_ring]
set_false_path -hold -from $pixel_held -to [get_clocks clk_ring]

# Scan ports take 45% (4.5 ns) of their clock; cac_scan.sdc, read next, applies it
set scan_share 0.45
