# Driver check for the routed repair

# List the signal nets with loads and no driver, or with more than one driver
proc driver_faults {block} {
  set faults {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      switch [$iterm getIoType] {
        OUTPUT {incr drivers}
        INPUT {incr loads}
      }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT {incr drivers}
        OUTPUT {incr loads}
      }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
      lappend faults "[$net getName] ($drivers drivers, $loads loads)"
    }
  }
  return $faults
}

# Fail on every fault that the repair added
proc check_drivers {block before} {
  set added {}
  foreach fault [driver_faults $block] {
    if {$fault ni $before} {
      lappend added $fault
    }
  }
  puts "ECO: driver check, [llength $before] nets without exactly one driver before repair, [llength $added] added"
  if {[llength $added]} {
    foreach fault [lrange $added 0 19] {
      puts "ECO: net without exactly one driver: $fault"
    }
    error "eco.tcl: the repair left [llength $added] nets without exactly one driver"
  }
}
