# Threshold swaps on the routed layout
# Reads the repaired database (5_4_eco) with sign-off's parasitics of it and swaps the data path
# cells of each setup miss to their SLVT twin, which has the same outline and pins, so no wire
# changes. Writes 6_1_fill.odb for the final stage.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]

# Read sign-off's parasitics of the repaired database
set spef $::env(VT_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef/$file]} {
    error "eco_vt.tcl: no sign-off parasitics $spef/$file"
  }
  read_spef -corner $corner $spef/$file
}

# Read the constraints as the repair stage does
# Scan enable stays free and the reset ports are left to sign-off, as in flow/eco.tcl.
set ::clock_tree_built 1
read_sdc $::env(CAC_FUNC_SDC)
read_sdc $::env(CAC_SCAN_SDC)
read_sdc $::env(CAC_TREE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_false_path -from [get_ports {rst_pix_n rst_fab_n rst_ring_n}]
puts "VT: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Name of the SLVT twin, or nothing for a cell that has none or is not to be used
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} {
    return ""
  }
  if {[regexp {xp|x1p|^SDF|^DFF|^ICG|^DHL|^DLL} $base]} {
    return ""
  }
  set twin ${base}_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Swap the cells between each missing path's startpoint and endpoint
# The points are read before any swap, since a swap frees the paths. Each round takes the
# misses that are left. Cells are kept as objects, since their names hold brackets.
set swapped [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set cells {}
  set misses 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    incr misses
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
  }
  set count 0
  foreach cell [lsort -unique $cells] {
    set master [get_property $cell ref_name]
    set twin [slvt_twin $master]
    if {$twin ne ""} {
      dict set swapped $cell $master
      replace_cell $cell [lindex [get_lib_cells $twin] 0]
      incr count
    }
  }
  puts "VT: round $round, $misses setup misses, $count cells swapped"
  if {$misses == 0 || $count == 0} {
    break
  }
}

# Undo the swaps on paths that they took under 5 ps of hold
# Every swapped cell on such a path goes back to its first threshold.
set restore {}
foreach path [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $swapped $cell]} {
        lappend restore $cell
      }
    }
  }
}
set restored 0
foreach cell [lsort -unique $restore] {
  replace_cell $cell [lindex [get_lib_cells [dict get $swapped $cell]] 0]
  dict unset swapped $cell
  incr restored
}
dict for {cell master} $swapped {
  puts "VT: [get_full_name $cell] $master to [get_property $cell ref_name]"
}
puts "VT: [dict size $swapped] cells swapped to SLVT, $restored swaps undone for hold"
puts "VT: after"
report_worst_slack -max
report_worst_slack -min
report_tns

# Check that no cell changed its outline
dict for {cell master} $swapped {
  set before [[ord::get_db] findMaster $master]
  set after [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {[$after getWidth] != [$before getWidth] || [$after getHeight] != [$before getHeight]} {
    error "eco_vt.tcl: [get_full_name $cell] changed its outline"
  }
}
if {![design_is_routed]} {
  error "eco_vt.tcl: nets left unrouted"
}
puts "VT: done"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
