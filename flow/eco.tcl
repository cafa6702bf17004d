# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note each net's pins and their places
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set shapes [$net getName] [net_shape $net]
  }
}

# Repair hold, then setup, with the fillers out of the rows
# The hold margin of 5 ps covers the gap between this extraction and sign-off's. The rounds are
# bounded, since a hold round that cannot move its endpoint repeats without end.
set hold_margin 5
set rounds 500
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_iterations $rounds
repair_timing -setup -setup_margin 0 -max_iterations $rounds
detailed_placement
check_placement -verbose

# Reroute every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "ECO: $changed nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on fresh parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
