# Timing repair on the routed layout
# Reads the routed database with sign-off's own parasitics of it (SPEF for the slow and the fast
# corner, extracted by 'signoff run --only parasitics'), repairs slew, setup and hold, routes the
# changed nets, fills the rows again and writes 5_4_eco.odb, and 6_1_fill.odb for the final stage.
# The flow's own extraction read hold
# 33 ps worse and setup 115 ps better than sign-off on the routed layout of the first full pass,
# and its hold repair then inserted no buffer; on sign-off's parasitics the same repair took hold
# from -37 to +4 ps.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spef $::env(ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef/$file]} {
    error "eco.tcl: no sign-off parasitics $spef/$file"
  }
  read_spef -corner $corner $spef/$file
}

# Read the constraints again on sign-off's parasitics
# The written SDC keeps the reference pin that the tree step chose for the port budgets at the
# slow corner. Read afresh, each corner takes the register at its own mean clock arrival, as
# sign-off does. Scan enable stays free, as after the tree, so that the shift paths get hold repair.
set ::clock_tree_built 1
read_sdc $::env(CAC_FUNC_SDC)
read_sdc $::env(CAC_SCAN_SDC)
read_sdc $::env(CAC_TREE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Leave the reset ports to sign-off
# The tree step timed them for hold against the mean clock arrival, which also moved their
# maximum input delay there (runs/cts-3), and hold repair spent its rounds on that endpoint.
set_false_path -from [get_ports {rst_pix_n rst_fab_n rst_ring_n}]
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Note each net's pins and their places, and each cell's master and place
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
proc inst_shape {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set shapes [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set shapes [$net getName] [net_shape $net]
  }
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [inst_shape $inst]
}
# Repair slew and capacitance, setup, then hold, with the fillers out of the rows
# The repair reads sign-off's parasitics for every net that it does not touch, so its margins
# are small: 5% of slew and capacitance, no setup margin and 5 ps of hold. The rounds are
# bounded, since a hold round that cannot move its endpoint repeats without end.
set rounds 500
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -verbose

# Split the wires that are slow on sign-off's parasitics
# repair_design judges wires by its own estimate once parasitics come from SPEF (EST-0027), and
# on the routed layout of runs/route-3 it saw 2 of the two dozen pins over the 320 ps limit, up
# to 386 ps in the smoother. Each net with a load over 250 ps gets a buffer half way from its
# driver to those loads, which then drives them. At 300 ps a net read 299 ps here and 327 ps at
# the fast corner in sign-off (runs/signoff-3), hence the margin.
set_max_transition 250 [current_design]
tee -variable slew_report -quiet {report_check_types -max_slew -violators}
set slow_loads [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin]} {
    continue
  }
  # The report prints brackets bare, and get_pins reads them as a pattern
  set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  set iterm [expr {$sta_pin eq "" ? "NULL" : [sta::sta_to_db_pin $sta_pin]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
    puts "ECO: slow pin $pin left alone"
    continue
  }
  dict lappend slow_loads [[$iterm getNet] getName] $iterm
}
set split_nets 0
dict for {name iterms} $slow_loads {
  set driver ""
  foreach candidate [[$block findNet $name] getITerms] {
    if {[$candidate getIoType] eq "OUTPUT"} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    puts "ECO: slow net $name has no driver, left alone"
    continue
  }
  set load_x 0.0
  set load_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set load_x [expr {$load_x + $px / double([llength $iterms])}]
    set load_y [expr {$load_y + $py / double([llength $iterms])}]
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  set dbu [$block getDbUnitsPerMicron]
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_slew_$split_nets -net_name eco_slew_net_$split_nets
  incr split_nets
}
puts "ECO: $split_nets slow nets split half way"
repair_timing -setup -setup_margin 0 -max_iterations $rounds -verbose
repair_timing -hold -hold_margin 5 -max_iterations $rounds -verbose

# Delay the hold endpoints that repair left
# repair_timing -hold can stop with an endpoint left in every round (RSZ-0064), as it did on a
# clock gate's enable in runs/route-3. Each endpoint still short of hold, with setup slack to
# spare, gets a string of BUFx2 in front of it, one for every 8 ps of the miss.
set hold_strings 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set miss [expr {-[get_property $path slack]}]
  set spare [get_property $pin slack_max]
  if {[get_property $pin is_port] || $spare < 4 * $miss + 20} {
    puts [format "ECO: hold endpoint %s short by %.1f ps left alone, setup slack %.1f ps" [get_full_name $pin] $miss $spare]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set count [expr {min(6, int(ceil($miss / 8.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_$hold_strings -net_name eco_hold_net_$hold_strings
    incr hold_strings
  }
  puts [format "ECO: hold endpoint %s short by %.1f ps, %d buffers" [get_full_name $pin] $miss $count]
}
puts "ECO: $hold_strings buffers on hold endpoints that repair left"
detailed_placement
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
report_worst_slack -max
report_worst_slack -min

# Reroute every net whose pins changed or moved, and the nets of the changed cells' neighbours
# On the first run the detailed router stopped with DRT-1231: a pin of an untouched register
# beside new cells kept its old wire but had no access point left once its row neighbours
# changed (runs/route-2). The nets of every cell within 2 um of a new, moved or resized cell in
# its row are therefore routed again as well.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $places $name] || [dict get $places $name] ne [inst_shape $inst]} {
    lappend changed_insts $inst
  }
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $reach}]} {$bin <= [$box xMax] / $reach} {incr bin} {
    dict lappend bins "[$box yMin] $bin" $inst
  }
}
proc neighbours {inst bins reach} {
  set box [$inst getBBox]
  set found {}
  for {set bin [expr {[$box xMin] / $reach - 1}]} {$bin <= [$box xMax] / $reach + 1} {incr bin} {
    foreach row [list [$box yMin] [expr {2 * [$box yMin] - [$box yMax]}] [$box yMax]] {
      if {[dict exists $bins "$row $bin"]} {
        lappend found {*}[dict get $bins "$row $bin"]
      }
    }
  }
  return $found
}
set reroute [dict create]
foreach inst $changed_insts {
  foreach other [concat [list $inst] [neighbours $inst $bins $reach]] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
    dict set reroute $name 1
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name flag} $reroute {
  destroy_wire [$block findNet $name]
}
puts "ECO: [llength $changed_insts] cells new, moved or resized, [dict size $reroute] nets to reroute"
global_route -end_incremental -allow_congestion

# Route, and route again after a pin without access point
# A pin that the router cannot reach stops it with DRT-1231. Its net and its cell's neighbours'
# nets lose their wires, and the router runs again, at most twice.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  set command [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 \
    {*}$route_args]
  if {![catch {tee -file $route_log $command} message]} {
    break
  }
  set file [open $route_log]
  set output [read $file]
  close $file
  if {$attempt > 2 || ![regexp {Pin (\S+) does not have access point} $output match pin]} {
    error "eco.tcl: detailed routing failed: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco.tcl: detailed routing failed on $pin, which is not in the database"
  }
  foreach other [concat [list $inst] [neighbours $inst $bins $reach]] {
    foreach iterm [$other getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        destroy_wire [$iterm getNet]
      }
    }
  }
  puts "ECO: no access point on $pin, its neighbourhood is routed again"
}

# Fill the rows again and write the repaired database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: after repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
