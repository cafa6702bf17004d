# Timing repair on the routed layout
# Reads the routed database with sign-off's own parasitics of it (SPEF for the slow and the fast
# corner, extracted by 'signoff run --only parasitics'), repairs slew, setup and hold, routes the
# block again from its guides, fills the rows again and writes 5_4_eco.odb, and 6_1_fill.odb for
# the final stage. With ECO_TRIAL set it stops before routing.
# The flow's own extraction read hold
# 33 ps worse and setup 115 ps better than sign-off on the routed layout of the first full pass,
# and its hold repair then inserted no buffer; on sign-off's parasitics the same repair took hold
# from -37 to +4 ps.

source [file join [file dirname [file normalize [info script]]] check_drivers.tcl]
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
set driver_faults_before [driver_faults $block]
# Repair slew and capacitance, setup, then hold, with the fillers out of the rows
# The repair reads sign-off's parasitics for every net that it does not touch, so its margins
# are small: 5% of slew and capacitance, 5 ps of setup and 10 ps of hold, the latter two for the
# block's second detailed route below, which gives every net new parasitics. The
# rounds are bounded, since a hold round that cannot move its endpoint repeats without end.
set rounds 500

# Keep the platform's don't-use cells out of the repair
# The flow's own stages set them, a run script does not. Without them the slew repair put a
# HB1xp67 delay cell on a 135 um wire of the shifter's select net, with 518.6 ps of slew behind
# it and setup missed by 134.8 ps at SS (runs/signoff-6).
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Clock repairs, ahead of the data repairs, which then see their delays
# Both read sign-off's parasitics at the slow corner. New buffers are BUFx12 or BUFx4 of the
# tree's own flavour, and their short new nets are timed without wire until routed.
set dbu [$block getDbUnitsPerMicron]
proc eco_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc eco_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}
proc eco_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px / double([llength $iterms])}]
    set y [expr {$y + $py / double([llength $iterms])}]
  }
  return [list $x $y]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc off_macros {x y} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::macro_boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

# Repeat the slow clock nets
# The tree step's slew repair put its repeaters on the straight line from driver to loads; one
# that fell on an SRAM was legalized beside it, and the net before it ran 58 um with 75 ps of slew
# at the slow corner (runs/signoff-4), over the 60 ps limit. Each clock net with more than 55 ps at
# a load gets a BUFx12 at the point, 3 um or more off the macros, that leaves the longer of its
# two wires, from the driver and to the loads' centre, shortest. The points are tried every
# micron within 30 um around the two ends.
proc clock_slew_worst {net} {
  set worst 0.0
  foreach iterm [eco_loads $net] {
    set worst [expr {max($worst, [get_property [eco_pin $iterm] slew_max])}]
  }
  return $worst
}
set clock_repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] || [eco_driver $net] eq ""} {
    continue
  }
  set worst [clock_slew_worst $net]
  if {$worst <= 55.0} {
    continue
  }
  lassign [[eco_driver $net] getAvgXY] ok dx dy
  set loads [eco_loads $net]
  lassign [eco_centre $loads] lx ly
  set core [$block getCoreArea]
  set reach [expr {30 * $dbu}]
  set best ""
  set best_cost 0
  for {set px [expr {max([$core xMin], min($dx, $lx) - $reach)}]} {$px <= min([$core xMax], max($dx, $lx) + $reach)} {set px [expr {$px + $dbu}]} {
    for {set py [expr {max([$core yMin], min($dy, $ly) - $reach)}]} {$py <= min([$core yMax], max($dy, $ly) + $reach)} {set py [expr {$py + $dbu}]} {
      set cost [expr {max(abs($px - $dx) + abs($py - $dy), abs($lx - $px) + abs($ly - $py))}]
      if {($best eq "" || $cost < $best_cost) && [off_macros $px $py]} {
        set best [list $px $py]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    puts [format "ECO: clock net %s %.1f ps at a load, no place off the macros" [$net getName] $worst]
    continue
  }
  lassign $best px py
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [lmap iterm $loads {eco_pin $iterm}] \
    -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
    -buffer_name eco_clock_repeater_$clock_repeaters -net_name eco_clock_repeater_net_$clock_repeaters
  [[lindex $loads 0] getNet] setSigType CLOCK
  puts [format "ECO: clock net %s %.1f ps at a load, %d loads, %.1f um from driver to loads, repeater at (%.1f %.1f), %.1f um to the farther end" \
    [$net getName] $worst [llength $loads] [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}] \
    [expr {$px / $dbu}] [expr {$py / $dbu}] [expr {$best_cost / $dbu}]]
  incr clock_repeaters
}
puts "ECO: $clock_repeaters clock repeaters"

# Delay the early port registers
# Sign-off holds the registers on port paths within 5% of the period of their clock's mean
# arrival (42.1 ps for the pixel clock). On route 4 the pixel input registers of u_input were up
# to 47.2 ps early at the slow corner (runs/signoff-4), since the tree step only moved late port
# register leaves. Clock gates on port paths are not port registers there: the fabric's east
# gates stand about 95 ps before the mean by design, and delaying one would delay its registers.
# Each port register clocked more than 70% of that tolerance before the mean
# gets BUFx4 stages in front of its clock pin, shared by the early port registers of its leaf net,
# until it is within 60% of it.
proc port_registers {ports} {
  set registers {}
  foreach path [find_timing_paths -from [get_ports $ports] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [get_ports $ports] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return [dict keys $registers]
}
proc clock_pin_arrival {iterm} {
  return [get_property [eco_pin $iterm] arrival_max_rise]
}
set port_delays 0
foreach {clock ports tolerance} {clk_pix pix_* 42.1 clk_fab fab_* 50.0 clk_ring ring_* 500.0} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / max(1, $count)}]
  set early [dict create]
  set latest -1e9
  set earliest 1e9
  foreach inst [port_registers $ports] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [clock_pin_arrival $clk]
    set latest [expr {max($latest, $arrival - $mean)}]
    set earliest [expr {min($earliest, $arrival - $mean)}]
    if {$arrival < $mean - 0.7 * $tolerance} {
      dict lappend early [[$clk getNet] getName] $clk
    }
  }
  puts [format "ECO: %s mean arrival %.1f ps on %d register clock pins, port registers from %.1f to %.1f ps off it" \
    $clock $mean $count $earliest $latest]
  dict for {name clks} $early {
    for {set stage 0} {$stage < 4} {incr stage} {
      set first 1e9
      foreach clk $clks {
        set first [expr {min($first, [clock_pin_arrival $clk])}]
      }
      if {$first >= $mean - 0.6 * $tolerance} {
        break
      }
      lassign [eco_centre $clks] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap clk $clks {eco_pin $clk}] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_port_delay_$port_delays -net_name eco_port_delay_net_$port_delays
      [[lindex $clks 0] getNet] setSigType CLOCK
      incr port_delays
    }
    set first 1e9
    foreach clk $clks {
      set first [expr {min($first, [clock_pin_arrival $clk])}]
    }
    puts [format "ECO: %s leaf %s, %d early port registers, %d delay stages, earliest now %.1f ps off the mean" \
      $clock $name [llength $clks] $stage [expr {$first - $mean}]]
  }
}
puts "ECO: $port_delays port register delay buffers"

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

  # Split only at loads
  # The report also lists slow driver pins. Handed to insert_buffer as a load, a driver moved
  # onto the new net, which left the buffer's input undriven and the new net with two drivers
  # (27 nets of the first repair of route 4, runs/signoff-5).
  if {[$iterm getIoType] ne "INPUT"} {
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
  lassign [eco_centre $iterms] load_x load_y
  lassign [$driver getAvgXY] ok driver_x driver_y
  set x [expr {($driver_x + $load_x) / 2.0}]
  set y [expr {($driver_y + $load_y) / 2.0}]
  set pins [lmap iterm $iterms {eco_pin $iterm}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_slew_$split_nets -net_name eco_slew_net_$split_nets
  incr split_nets
}
puts "ECO: $split_nets slow nets split half way"
repair_timing -setup -setup_margin 5 -max_iterations $rounds -verbose
repair_timing -hold -hold_margin 10 -max_iterations $rounds -verbose

# Delay the hold endpoints under 15 ps
# The second detailed route took 8.1 ps of hold at FF (10 ps at repair, 1.9 ps in
# runs/signoff-6). A repair margin of 15 ps stalled on an SRAM input at -0.8 ps and left other
# endpoints near 0, so the repair keeps 10 ps and this step lifts every endpoint under 15 ps
# that has setup slack to spare with a string of BUFx2, one for every 8 ps short of 15 ps.
# It also catches an endpoint that the repair left in every round (RSZ-0064), as on a clock
# gate's enable in runs/route-3. The paths are read before any other timing query, since a
# setup query or an insert_buffer frees them, and every setup slack is read before the first
# insertion, so that the timer updates once.
set hold_target 15.0
set hold_paths {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 5000 -endpoint_path_count 1] {
  lappend hold_paths [list [get_property $path endpoint] [expr {$hold_target - [get_property $path slack]}]]
}
puts "ECO: [llength $hold_paths] hold endpoints under $hold_target ps"
set hold_ends {}
set seen [dict create]
foreach end $hold_paths {
  lassign $end pin miss
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set is_port [get_property $pin is_port]
  set spare [get_property $pin slack_max]
  if {$is_port || $spare < 4 * $miss + 20} {
    puts [format "ECO: hold endpoint %s %.1f ps short of %.0f ps left alone, setup slack %.1f ps" $name $miss $hold_target $spare]
    continue
  }
  lappend hold_ends [list $pin $miss]
}
set hold_strings 0
set hold_lifted 0
foreach end $hold_ends {
  lassign $end pin miss
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set count [expr {min(6, int(ceil($miss / 8.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name eco_hold_$hold_strings -net_name eco_hold_net_$hold_strings
    incr hold_strings
  }
  incr hold_lifted
}
puts "ECO: $hold_strings buffers on $hold_lifted hold endpoints under $hold_target ps"

# Delay scan enable at its port
# The repairs time scan_en as false, and in shift its earliest input delay of 0 from the mean clock
# arrival missed hold at the scan enable pins of the registers whose clock arrives latest, by up to
# 61.8 ps at SS and 44.4 ps at FF (runs/shift-1). The port drives one buffer, which feeds the rest
# of the enable's buffers, so a chain of BUFx2 between the port and that buffer delays every scan
# enable pin alike. Six took that hold to +78.5 ps at SS and +22.8 ps at FF on the layout of
# runs/eco-3 before routing, with 1.8 ns of setup left at SS.
set scan_enable_delays 6
set loads {}
set x_sum 0
set y_sum 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  lappend loads [eco_pin $iterm]
  lassign [$iterm getAvgXY] ok x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set location [list [expr {$x_sum / double([llength $loads]) / $dbu}] [expr {$y_sum / double([llength $loads]) / $dbu - 3.0}]]
for {set index 0} {$index < $scan_enable_delays} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location $location \
    -buffer_name scan_enable_delay_$index -net_name scan_enable_delay_net_$index
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}
puts "ECO: $scan_enable_delays buffers ahead of the scan_en port's loads, first [get_full_name [get_cells -of_objects $loads]]"
detailed_placement
check_placement -verbose
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
report_worst_slack -max
report_worst_slack -min

# Check every net for one driver
check_drivers $block $driver_faults_before

# Route every signal net again from its guides
# Routing only the changed nets and their neighbours' nets stopped the router twice on route 4,
# 8 and 100 minutes in, with DRT-1231 on scan enable pins of untouched registers beside new cells
# (u_smooth/differences_2[237], u_window.red_column[3][3]): a net that keeps its wires is handed
# to the router's workers by its wires, and the pin's access points, computed afresh on the
# changed rows, then lay outside the worker that its old wire reached. Every signal net therefore
# loses its wires and keeps its guides, the unchanged ones from the routed stage's global route
# and the changed ones from the incremental one, and the router routes the block again from
# them; the power grid stays. The clock nets are routed again as well, so their skew is measured
# again at sign-off.
set changed_insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $places $name] || [dict get $places $name] ne [inst_shape $inst]} {
    incr changed_insts
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $shapes $name] || [dict get $shapes $name] ne [net_shape $net]} {
    incr changed_nets
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed_insts cells new, moved or resized, $changed_nets nets changed, $rerouted nets routed again"
global_route -end_incremental -allow_congestion

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[info exists ::env(ECO_TRIAL)]} {
  puts "ECO: trial ends before routing"
  exit
}
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args]
tee -file $::env(LOG_DIR)/5_4_eco_route.log $route

# Antennas, as the route stage checks them
if {[repair_antennas]} {
  puts "ECO: antenna diodes inserted, routed again"
  tee -file $::env(LOG_DIR)/5_4_eco_route_antenna.log $route
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco.tcl: nets left unrouted"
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
