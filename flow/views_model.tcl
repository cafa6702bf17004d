# Timing model of the block at one corner

source [file join [file dirname [info script]] views_arcs.tcl]

# Read the routed netlist and its parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design cac_top
read_spef $::env(VIEWS_SPEF_FILE)
report_parasitic_annotation

# Read the mode's comparison constraints, without drivers on the clock ports
# Their input delays start at the clock's edge, which write_timing_model ignores and the setup and
# hold figures below need.
read_sdc $::env(VIEWS_SDC)

# Write the model
# write_timing_model sets aside the port delays, loads and derates, and keeps the data ports' driving
# cell. scripts/views_model.py then puts the block's derated figures below into its arcs.
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_OUT)
puts "Views: wrote $::env(VIEWS_OUT)"

# Measure the block's setup and hold at the inputs with the derates
set start [clock seconds]
set file [open $::env(VIEWS_CHECKS) w]
write_ports $file block inputs
close $file
puts "Views: setup and hold at the inputs in [expr { [clock seconds] - $start }] s"

# Measure the block's latest and earliest clock-to-output at the loads of the output tables
# write_timing_model derives these tables from the output driver's own table with a lumped load and
# without derates. They miss how the wire to the port and the driver's shielding respond to the load
# outside, so scripts/views_model.py replaces them with these derated figures. The loads are added
# to the pin's capacitance, which the model keeps as the load inside the block.
set loads {0 1.44 2.88 5.76 11.52 23.04 46.08}
set outputs [get_ports -filter "direction == output"]
set files [dict create max [open $::env(VIEWS_TABLES) w] min [open $::env(VIEWS_EARLY_TABLES) w]]
foreach load $loads {
  set start [clock seconds]
  set_load -pin_load $load $outputs

  # Read the output nets' parasitics again after each change of load
  # Once delays exist, OpenSTA times a port's net whose load changed from stale or missing
  # parasitics (at ring_out_data[11] the 3.5 ps wire delay to the port dropped to 0). Reading
  # the nets again restores them, and scripts/views_model.py cuts them out of the SPEF, since
  # reading the whole file takes 30 s.
  read_spef $::env(VIEWS_OUTPUT_SPEF)

  set count 0
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set ends [find_timing_paths -rise_from [all_clocks] -${rf}_to $port -path_delay min_max \
        -group_path_count 100 -endpoint_path_count 1]
      foreach end $ends {
        set min_max [$end min_max]
        set startpoint [get_property $end startpoint]
        if { [$startpoint is_top_level_port] } {
          error "Views: path from input [get_full_name $startpoint] to $name; the model has no such arc"
        }
        set clock [get_full_name [lindex [get_property [get_property $end startpoint_clock] sources] 0]]
        set arrival [expr { [$end data_arrival_time] * 1e12 }]
        set slew [get_property $port slew_${min_max}_$rf]
        set line [list $name $clock $rf $load [format %.5f $arrival] [format %.5f $slew]]
        puts [dict get $files $min_max] [join $line \t]
        incr count
      }
    }
  }
  puts "Views: $count latest and earliest clock-to-output figures at $load fF outside in [expr { [clock seconds] - $start }] s"
}
dict for {min_max file} $files {
  close $file
}
