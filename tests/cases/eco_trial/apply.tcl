# ECO trial patch session

set here [file dirname [file normalize [info script]]]
set root [file normalize [file join $here .. .. ..]]
foreach name {ECO_DB ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "apply.tcl: set $name (the database to patch and the folder for the results)"
  }
}

# Read the database and apply the patch
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source [file join $root flow eco_patch.tcl]
set patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : [file join $here eco.tcl]}]
puts "apply: patch $patch on $::env(ECO_DB)"
source $patch
if {[llength [$block getInsts]] != $cells_before} {
  error "apply.tcl: the patch changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Check every changed net for one driver and a load
set faults 0
set changed [lsort [dict keys $::eco_nets]]
foreach name $changed {
  set drivers 0
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    switch [$iterm getIoType] {
      OUTPUT {incr drivers}
      INPUT {incr loads}
    }
  }
  if {$drivers != 1 || $loads == 0} {
    puts "apply: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}

# Check that every input of a used spare is connected
foreach name $::eco_used {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      puts "apply: $name/[[$iterm getMTerm] getName] is open"
      incr faults
    }
  }
}
if {$faults} {
  error "apply.tcl: $faults faults in the patched connections"
}

# Write the patched netlist and the lists
file mkdir $::env(ECO_OUT)
write_verilog $::env(ECO_OUT)/patched.v
set out [open $::env(ECO_OUT)/eco_nets.txt w]
puts $out [join $changed "\n"]
close $out
set out [open $::env(ECO_OUT)/eco_spares.txt w]
puts $out [join [lsort $::eco_used] "\n"]
close $out
puts "apply: [llength $::eco_used] spares used, [llength $changed] nets changed, netlist in $::env(ECO_OUT)/patched.v"
