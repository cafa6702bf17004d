# Metal-only ECO, patch

set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Apply the patch
source $flow_dir/eco_patch.tcl
source $::env(ECO_PATCH)
if {[llength [$block getInsts]] != $cells_before} {
  error "eco_metal.tcl: the patch changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# Unroute the changed nets
# Each changed net is routed again whole. Its pins moved, so its old wire can end on a pin that it
# no longer has.
set changed [lsort [dict keys $::eco_nets]]
set unrouted 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal.tcl: changed net $name is gone"
  }
  if {[$net isSpecial]} {
    error "eco_metal.tcl: changed net $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO: [llength $::eco_used] spares used, [llength $changed] nets changed, $unrouted of them unrouted"

# Write the patched database and the lists
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $out [join $changed "\n"]
close $out
set out [open $::env(RESULTS_DIR)/eco_spares.txt w]
puts $out [join [lsort $::eco_used] "\n"]
close $out
write_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
puts "ECO: patched"
