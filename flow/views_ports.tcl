# Port timing of the block or of its model

source [file join [file dirname [info script]] views_arcs.tcl]

if { $::env(VIEWS_SIDE) == "block" } {
  # Read the routed netlist with the comparison constraints and their derates
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design cac_top
  read_spef $::env(VIEWS_SPEF_FILE)
  read_sdc $::env(VIEWS_SDC)
} else {
  # Read the model under a wrapper with the port constraints alone
  # Output delays lose their reference pins, which the model does not have. Derates are left out,
  # as a top leaves them off the model, whose arcs carry the block's own. With an early model the
  # pair is read as a top reads it, the latest model for max and the early one for min.
  if { [info exists ::env(VIEWS_MODEL_EARLY)] } {
    read_liberty -max $::env(VIEWS_MODEL)
    read_liberty -min $::env(VIEWS_MODEL_EARLY)
  } else {
    read_liberty $::env(VIEWS_MODEL)
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design cac_views_top
  set file [open $::env(VIEWS_SDC)]
  foreach line [split [read $file] \n] {
    if { [regexp {^(create_clock|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_case_analysis) } $line] } {
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
      eval $line
    }
  }
  close $file
}

set file [open $::env(VIEWS_OUT) w]
write_ports $file $::env(VIEWS_SIDE) {inputs outputs}
close $file
