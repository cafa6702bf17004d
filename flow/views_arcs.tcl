# Port arcs of the block or of its model

# Group the data inputs so that no endpoint is reached from two inputs of one group
# A search from a group then gives each endpoint's worst path from the one input of the group that
# reaches it. A few searches replace one for each input and edge, about 0.2 s each. The fanout
# follows disabled arcs too, so the groups are never too large.
proc input_groups {} {
  set groups {}
  set reached {}
  foreach port [get_ports -filter "direction == input"] {
    if { [sta::is_clock_src [sta::get_port_pin_error port $port]] } {
      continue
    }
    set ends [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
    set index 0
    foreach taken $reached {
      set free 1
      foreach pin $ends {
        if { [dict exists $taken $pin] } {
          set free 0
          break
        }
      }
      if { $free } {
        break
      }
      incr index
    }
    if { $index == [llength $groups] } {
      lappend groups {}
      lappend reached [dict create]
    }
    lset groups $index [concat [lindex $groups $index] [list $port]]
    set taken [lindex $reached $index]
    foreach pin $ends {
      dict set taken $pin 1
    }
    lset reached $index $taken
  }
  return $groups
}

# Write the port arcs in the terms of write_timing_model, in ps
# An input's setup is its data arrival less the capture clock's latency plus the setup time, and
# its hold the latency less the arrival plus the hold time, the worst over its endpoints. An
# output's clock-to-output is its latest or earliest arrival from the clock's edge. Derates in
# force are in every figure.
proc write_ports { file label kinds } {
  set count 0
  set worst [dict create]
  set groups {}
  if { "inputs" in $kinds } {
    set groups [input_groups]
    puts "Views: [llength [concat {*}$groups]] inputs in [llength $groups] groups"
  }
  foreach group $groups {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $group -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        if { $clock == "NULL" } {
          continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if { [$end min_max] == "max" } {
          set kind setup
          set value [expr { $arrival - $latency + [$end margin] }]
        } else {
          set kind hold
          set value [expr { $latency - $arrival + [$end margin] }]
        }
        set name [get_full_name [get_property $end startpoint]]
        set key [list $kind $name $rf [get_name $clock]]
        if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
          dict set worst $key $value
        }
      }
    }
  }
  set output_ports {}
  if { "outputs" in $kinds } {
    set output_ports [get_ports -filter "direction == output"]
  }
  foreach port $output_ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 100 \
          -endpoint_path_count 1] {
        set kind [expr { [$end min_max] == "max" ? "output_max" : "output_min" }]
        set key [list $kind $name $rf [get_name [get_property $end startpoint_clock]]]
        set value [$end data_arrival_time]
        if { ![dict exists $worst $key] ||
            ($kind == "output_max") == ($value > [dict get $worst $key]) } {
          dict set worst $key $value
        }
      }
    }
  }
  dict for {key value} $worst {
    puts $file [join [list $label {*}$key [format %.2f [expr { $value * 1e12 }]]] \t]
    incr count
  }
  puts "Views: $label: $count port arcs"
}
