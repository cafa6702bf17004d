# Metal-only patch commands

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
set ::eco_used {}
set ::eco_nets [dict create]

# Note a net whose connections change
proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_nets [$net getName] 1
  }
}

# Find an instance by its name as the netlist writes it or with escaped brackets
proc eco_find {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::eco_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Return the centre of an instance in database units
proc eco_centre {name} {
  set box [[eco_find $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the point halfway between two instances, in database units
# eco_take takes it in place of a name to place a repeater on a long net.
proc eco_midpoint {first second} {
  lassign [eco_centre $first] x1 y1
  lassign [eco_centre $second] x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# Take the nearest unused spare of a kind and free its inputs from the tie
# NEAR is an instance name or a point in database units.
proc eco_take {kind near} {
  if {[llength $near] == 2 && [string is integer -strict [lindex $near 0]] && [string is integer -strict [lindex $near 1]]} {
    lassign $near x y
    set near [format "(%.1f, %.1f) um" [expr {$x / double($::eco_dbu)}] [expr {$y / double($::eco_dbu)}]]
  } else {
    lassign [eco_centre $near] x y
  }
  set best ""
  set best_distance 1e18
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\[0-9\]+_${kind}\[0-9\]+\$" $name] || $name in $::eco_used} {
      continue
    }
    lassign [eco_centre $name] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no unused spare of kind $kind"
  }
  lappend ::eco_used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    eco_touch $net
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $keep
  }
  puts [format "eco: %s taken for %s, %.1f um away" [$best getName] $near [expr {$best_distance / $::eco_dbu}]]
  return [$best getName]
}

# Connect a pin to a net, taking it off its old net
proc eco_connect {inst_name pin net_name} {
  set inst [$::eco_block findInst $inst_name]
  set net [$::eco_block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or no net $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Create a net
proc eco_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  set net [odb::dbNet_create $::eco_block $name]
  eco_touch $net
  return $name
}

# Name without the escapes of the database, for comparisons
proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

# Return a pin of a named instance
proc eco_iterm {name pin} {
  set iterm [[eco_find $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# Return the net on a pin of a named instance
proc eco_pin_net {name pin} {
  set net [[eco_iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$net getName]
}

# Return the net that an output pin of a named instance drives
proc eco_source {name pin} {
  if {[[eco_iterm $name $pin] getIoType] ne "OUTPUT"} {
    error "eco: $name/$pin is not an output"
  }
  return [eco_pin_net $name $pin]
}

# Follow a net back through buffers and inverters to its first other driver
# Returns the driver as INSTANCE/PIN, or the port, and the number of inverters passed.
proc eco_root {net_name} {
  set net [$::eco_block findNet $net_name]
  set inversions 0
  for {set hops 0} {$hops < 1000} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inversions]
        }
      }
      error "eco: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list "[eco_plain [$inst getName]]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no driver found behind net $net_name"
}

# Fail unless a net comes from a driver pin or port, through buffers and an even number of
# inverters, or an odd number if inverted is 1
proc eco_expect_root {net_name root {inverted 0}} {
  lassign [eco_root $net_name] found inversions
  if {$found ne [eco_plain $root] || $inversions % 2 != $inverted} {
    error "eco: net $net_name comes from $found through $inversions inverters, not from $root"
  }
}

# Return the input pin of an instance that a driver pin reaches through buffers only
# A repair buffer in front of the pin, or a swap of like pins, leaves the answer right.
proc eco_sink {name source} {
  set found {}
  foreach iterm [[eco_find $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [eco_root [$net getName]] root inversions
    if {$root eq [eco_plain $source] && $inversions == 0} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    error "eco: $name has [llength $found] inputs from $source, expected one"
  }
  return [lindex $found 0]
}

# Return the pins that a net reaches through buffers, as INSTANCE/PIN
proc eco_leaves {net_name} {
  set leaves {}
  foreach iterm [[$::eco_block findNet $net_name] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend leaves "[eco_plain [$inst getName]]/[[$iterm getMTerm] getName]"
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend leaves {*}[eco_leaves [$out getName]]
    }
  }
  return $leaves
}

# Move a pin onto a net and report it
# Clears the don't-touch of both nets for the move, as eco_take does for the ties.
proc eco_wire {name pin net_name} {
  set net [$::eco_block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  set iterm [eco_iterm $name $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  set nets [expr {$old eq "NULL" ? [list $net] : [list $net $old]}]
  set keep [lmap item $nets {$item isDoNotTouch}]
  foreach item $nets {
    $item setDoNotTouch 0
  }
  eco_connect [[$iterm getInst] getName] $pin $net_name
  foreach item $nets flag $keep {
    $item setDoNotTouch $flag
  }
  puts "eco: $name/$pin moved from $old_name to $net_name"
}

# Create a net driven by an output pin of a taken spare
proc eco_drive {name pin net_name} {
  if {$name ni $::eco_used} {
    error "eco: $name is not a taken spare"
  }
  eco_net $net_name
  eco_connect $name $pin $net_name
  puts "eco: $name/$pin drives the new net $net_name"
  return $net_name
}

# Tie an input of a taken spare to the nearer tie-low cell of its own group
proc eco_tie {name pin} {
  if {$name ni $::eco_used || ![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    error "eco: $name is not a taken spare"
  }
  lassign [eco_centre $name] x y
  set best ""
  set best_distance 1e18
  foreach tie [list ${group}_tie0 ${group}_tie1] {
    lassign [eco_centre $tie] tie_x tie_y
    set distance [expr {hypot($tie_x - $x, $tie_y - $y)}]
    if {$distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  eco_wire $name $pin [eco_source $best L]
}
