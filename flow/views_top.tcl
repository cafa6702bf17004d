# Fabric links between two abutted timing models

set corner $::env(VIEWS_TOP_CORNER)
proc say { text } {
  puts "views_top: $::corner: $text"
}
proc ps { seconds } {
  format %.1f [expr { $seconds * 1e12 }]
}

# Read the two models under the pair
read_liberty $::env(VIEWS_TOP_MODEL)
read_liberty $::env(VIEWS_TOP_BUFFER_LIB)
read_verilog $::env(VIEWS_TOP_NETLIST)
link_design cac_views_pair

# Clock both blocks from the one port
# With an ideal clock OpenSTA would take each model's own clock tree off its arcs (the macro clock
# tree delay), the longest at one end of a link and the shortest at the other. The port drives
# both clock pins directly, so a propagated clock times them with the trees the arcs hold.
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]
if { $::env(VIEWS_TOP_CLOCK) == "propagated" } {
  set_propagated_clock [get_clocks clk_fab]
} elseif { $::env(VIEWS_TOP_CLOCK) != "ideal" } {
  error "views_top: clock must be propagated or ideal, not $::env(VIEWS_TOP_CLOCK)"
}
say "$::env(VIEWS_TOP_CLOCK) clk_fab at 1000 ps, uncertainty 30 ps setup and 8 ps hold"

# Find the links
# Words run from the west block to the east block and credits back.
set words [get_pins {east/fab_in_data[*] east/fab_in_valid}]
set credits [get_pins {west/fab_crd_in[*]}]
if { [llength $words] != 577 || [llength $credits] != 8 } {
  error "views_top: [llength $words] word and [llength $credits] credit inputs on the links, expected 577 and 8"
}
set launch [dict create]
foreach pin [concat $words $credits] {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    error "views_top: [get_full_name $pin] has [llength $drivers] block outputs on its net"
  }
  dict set launch [get_full_name $pin] [get_name [lindex $drivers 0]]
}

# Read how much earlier than its model each link output can switch
# The models carry the latest clock-to-output alone, so a hold check through them launches late.
# The views' comparison tables hold the block's earliest arrival at each output at 5 fF.
proc read_ports { path label kind } {
  set values [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if { [lindex $fields 0] == $label && [lindex $fields 1] == $kind } {
      dict set values [list [lindex $fields 2] [lindex $fields 3]] [lindex $fields 5]
    }
  }
  close $file
  return $values
}
set model_earliest [read_ports $::env(VIEWS_TOP_MODEL_PORTS) model output_min]
set block_earliest [read_ports $::env(VIEWS_TOP_BLOCK_PORTS) block output_min]
set early [dict create]
foreach port [lsort -unique [dict values $launch]] {
  set gap 0
  foreach rf {rise fall} {
    set key [list $port $rf]
    if { ![dict exists $model_earliest $key] || ![dict exists $block_earliest $key] } {
      error "views_top: no earliest clock-to-output of $port $rf in the comparison tables"
    }
    set gap [expr { max($gap, [dict get $model_earliest $key] - [dict get $block_earliest $key]) }]
  }
  dict set early $port [expr { $gap * 1e-12 }]
}

# Measure the driver inside each link input's arcs
# The models were written with a BUFx4 driving every data input, so its delay into the pin is in
# the input's setup and hold arcs. The pair's own fabric inputs drive the same model pins.
set edge_inputs [get_ports {fab_in_data[*] fab_in_valid fab_crd_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $edge_inputs
set_input_delay 0 -clock clk_fab $edge_inputs
set driver [dict create]
foreach rf {rise fall} {
  foreach end [find_timing_paths -from $edge_inputs -${rf}_to [get_pins {west/fab_in_* east/fab_crd_in[*]}] \
      -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_name [$end pin]]
    set delay [$end data_arrival_time]
    if { ![dict exists $driver $port] || $delay > [dict get $driver $port] } {
      dict set driver $port $delay
    }
  }
}
foreach pin [concat $words $credits] {
  if { ![dict exists $driver [get_name $pin]] } {
    error "views_top: no driver delay at [get_name $pin]"
  }
}
unset_input_delay -clock clk_fab $edge_inputs
set early_values [lsort -real [dict values $early]]
set driver_values [lsort -real [dict values $driver]]
say "hold corrected by the earliest clock-to-output, [ps [lindex $early_values 0]] to\
  [ps [lindex $early_values end]] ps, and the driver, [ps [lindex $driver_values 0]] to\
  [ps [lindex $driver_values end]] ps"

# Time the links at each offset of the east block's clock
proc worst { ends correction } {
  set count 0
  set slack 1
  set pin ""
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set value [$end slack]
    if { $correction } {
      set value [expr { $value - [dict get $::early [dict get $::launch $name]] \
        - [dict get $::driver [get_name [$end pin]]] }]
    }
    if { $value < $slack } {
      set slack $value
      set pin $name
    }
    incr count
  }
  return [list $count $slack $pin]
}
set failures {}
set window {}
foreach offset $::env(VIEWS_TOP_OFFSETS) {
  set_clock_latency $offset [get_pins east/clk_fab]
  set line "east [format %+g $offset] ps:"
  set slacks [dict create]
  foreach {direction pins} [list words $words credits $credits] {
    # Read each search's paths before the next, which frees them
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    lassign [worst $ends 0] setup_count setup setup_pin
    set ends [find_timing_paths -to $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    lassign [worst $ends 0] hold_count hold hold_pin
    lassign [worst $ends 1] - held held_pin
    foreach {count kind} [list $setup_count setup $hold_count hold] {
      if { $count != [llength $pins] } {
        lappend failures "east [format %+g $offset] ps: $kind timed on $count of [llength $pins] $direction inputs"
      }
    }
    foreach {value kind pin} [list $setup setup $setup_pin $held "hold, corrected" $held_pin] {
      if { $value < 0 } {
        lappend failures "east [format %+g $offset] ps: $direction $kind slack [ps $value] ps at $pin"
      }
    }
    dict set slacks $direction [list $setup $held]
    append line " $direction setup [ps $setup] ($setup_pin), hold [ps $hold], corrected [ps $held] ($held_pin);"
  }
  say [string trimright $line ";"]

  # Derive from the first offset how far the east block may move
  # A later east clock takes its delay from the words' hold and the credits' setup.
  if { $window == {} } {
    lassign [dict get $slacks words] word_setup word_hold
    lassign [dict get $slacks credits] credit_setup credit_hold
    set latest [expr { $offset * 1e-12 + min($word_hold, $credit_setup) }]
    set earliest [expr { $offset * 1e-12 - min($word_setup, $credit_hold) }]
    set window [list $earliest $latest]
  }
}
unset_clock_latency [get_pins east/clk_fab]

# Compare with the integration notes
lassign $window earliest latest
say "the links hold with the east block clocked from [ps $earliest] to [ps $latest] ps against the west block"
if { $earliest > -8e-12 || $latest < 8e-12 } {
  lappend failures "the links do not hold over the notes' 8 ps either way"
}
foreach failure $failures {
  say "FAILED: $failure"
}
if { $failures != {} } {
  exit 1
}
say "passed"
