# Scan enable hold repair on the routed layout
# Reads the swapped database (6_0_vt) with sign-off's parasitics of it and times it in shift mode,
# where scan_en moves. The flow's repairs leave scan_en out of timing, since the functional
# constraints would time it at the functional periods, so its hold to the scan enable pins of the
# registers whose clock arrives late is repaired here. A chain of buffers ahead of the port's
# first buffer delays every scan enable pin alike, and only the short nets beside the port are
# routed again. Writes 6_1_fill.odb for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route

# Load the database without its stage constraints
# The stage SDC holds the functional mode with scan_en set false, which a second SDC can't undo.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_vt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read sign-off's parasitics of the swapped database
set spef $::env(SCAN_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef/$file]} {
    error "eco_scan.tcl: no sign-off parasitics $spef/$file"
  }
  read_spef -corner $corner $spef/$file
}

# Read the shift constraints, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(CAC_SHIFT_SDC)
read_sdc $::env(CAC_SCAN_SDC)
read_sdc $::env(CAC_TREE_SDC)

# Worst slack of the paths from scan_en at each corner, hold or setup
proc scan_enable_slack {delay} {
  set slacks {}
  foreach corner {slow fast} {
    set worst 1e30
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
                    -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks $worst
  }
  return $slacks
}

set hold [scan_enable_slack min]
set setup [scan_enable_slack max]
puts [format "SCAN: before, scan_en hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS, %.1f ps at FF" \
  {*}$hold {*}$setup]

# The port's loads, and the place beside them where the chain goes
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set x_sum 0
set y_sum 0
foreach iterm [$port_net getITerms] {
  lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lassign [$iterm getAvgXY] ok x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
if {[llength $loads] == 0} {
  error "eco_scan.tcl: scan_en drives nothing"
}
set x [expr {$x_sum / double([llength $loads]) / $dbu}]
set y [expr {$y_sum / double([llength $loads]) / $dbu - 3.0}]

# Insert buffers ahead of the loads until hold has the margin at both corners
# Each buffer goes between the port and the chain so far. The chain's nets are timed without
# wire until routed, and they stay within a few micrometres.
set hold_target 15.0
set limit 16
remove_fillers
global_route -start_incremental
set chain {}
while {[tcl::mathfunc::min {*}$hold] < $hold_target} {
  if {[llength $chain] == $limit} {
    error "eco_scan.tcl: $limit buffers leave scan_en hold at [join $hold {, }] ps"
  }
  set index [llength $chain]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
    -buffer_name scan_enable_delay_$index -net_name scan_enable_delay_net_$index

  # Find the new buffer as the driver of the loads, since the tool may add a suffix to its name
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  if {![string match scan_enable_delay_$index* $buffer]} {
    error "eco_scan.tcl: the loads are driven by $buffer, not by the new buffer"
  }
  set loads [get_pins $buffer/A]
  lappend chain $buffer
  set hold [scan_enable_slack min]
  puts [format "SCAN: %d buffers, scan_en hold %.1f ps at SS, %.1f ps at FF" [llength $chain] {*}$hold]
}
set setup [scan_enable_slack max]
puts [format "SCAN: after, %d buffers, scan_en hold %.1f ps at SS, %.1f ps at FF; setup %.1f ps at SS, %.1f ps at FF" \
  [llength $chain] {*}$hold {*}$setup]
report_worst_slack -min
report_worst_slack -max

# Legalize the new cells only
# Every other cell is locked, so that no pin moves under a routed wire.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $chain && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $chain {
  set inst [$block findInst $name]
  lassign [$inst getLocation] cell_x cell_y
  puts [format "SCAN: %s at %.3f %.3f um" $name [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
}

# Route the port's net and the chain's nets
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name ne [$port_net getName] && ![string match scan_enable_delay_net_* $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "SCAN: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[info exists ::env(SCAN_TRIAL)]} {
  puts "SCAN: trial ends before routing"
  exit
}
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/6_0_scan_drc.rpt -verbose 1 {*}$route_args]
tee -file $::env(LOG_DIR)/6_0_scan_route.log $route
check_antennas -report_file $::env(REPORTS_DIR)/6_0_scan_antennas.log
if {![design_is_routed]} {
  error "eco_scan.tcl: nets left unrouted"
}

# Fill the rows again and write the database for the final stage
# The SDC written beside it is the functional one of the swapped database, which the final
# stage reads as the flow's constraints.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "SCAN: done"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_vt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
