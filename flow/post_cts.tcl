# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure clock arrivals
proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sort a clock's sinks into groups
# The free registers are kept by leaf net, the gated ones by gate. Every buffer of the free
# tree that does not belong to an SRAM chain is kept as a place to start a chain.
proc sram_chain_member {inst} {
  foreach entry $::sram_clocks {
    if {[string first "[lindex $entry 0]_clock_" [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}
proc walk_clock {net gate} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        walk_clock [[$inst findITerm GCLK] getNet] $inst
      }
    } elseif {[string match fakeram7_* $master]} {
      lappend ::clock_srams $iterm
    } elseif {[[$inst getMaster] isSequential]} {
      if {$gate eq ""} {
        dict lappend ::clock_free [$net getName] $iterm
      } else {
        dict lappend ::clock_gated [$gate getName] $iterm
      }
    } else {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        if {$gate eq "" && [string match BUF* $master] && ![sram_chain_member $inst]
            && ![llength [[$iterm getNet] getBTerms]]} {
          lappend ::clock_buffers $inst
        }
        walk_clock [$output getNet] $gate
      }
    }
  }
}
proc clock_groups {net} {
  set ::clock_free {}
  set ::clock_gated {}
  set ::clock_srams {}
  set ::clock_buffers {}
  walk_clock $net ""
}

# Pick the buffer whose input starts an SRAM's chain
# A chain from a buffer's input reaches the pin about one stage delay later for each of its
# buffers. Of the buffers from which the pin would be clocked no later than the goal, the one
# is taken that needs the fewest buffers, counting those that would then delay the chain to the
# goal at 20 ps each. Where none is early enough, the earliest is taken.
# Outlines of the macros
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::macro_boxes [$inst getBBox]
      }
    }
  }
  return $::macro_boxes
}

# The chain's path from a buffer to an SRAM clock pin
# The pins lie on the macros' sides at the foot of the channels, so the path runs along the
# channel beside the pin, 3 um off the macro, and reaches it across the block at the height of
# the buffer, or just above or below the macros that it would otherwise cross. A straight line
# put chain buffers on macros, and their legalization left one stage of about 80 um with 84 ps of
# slew (runs/signoff-3).
proc chain_path {inst iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {3 * $dbu}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [[$iterm getInst] getBBox]
  set channel_x $pin_x
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set channel_x [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? [$macro xMin] - $margin : [$macro xMax] + $margin}]
  }
  lassign [$inst getLocation] x y
  set low [expr {min($x, $channel_x)}]
  set high [expr {max($x, $channel_x)}]
  set above -1
  set below -1
  foreach obox [macro_boxes] {
    if {$y > [$obox yMin] - $margin && $y < [$obox yMax] + $margin && $high > [$obox xMin] && $low < [$obox xMax]} {
      set above [expr {max($above, [$obox yMax] + $margin)}]
      set below [expr {$below < 0 ? [$obox yMin] - $margin : min($below, [$obox yMin] - $margin)}]
    }
  }
  set leg_y $y
  if {$above >= 0} {
    set leg_y [expr {$below > [[$block getCoreArea] yMin] && $y - $below < $above - $y ? $below : $above}]
  }
  return [list $x $y $x $leg_y $channel_x $leg_y $channel_x $pin_y $pin_x $pin_y]
}
proc path_length {points} {
  set length 0
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    set length [expr {$length + abs([lindex $points $i] - [lindex $points $i-2]) + abs([lindex $points $i+1] - [lindex $points $i-1])}]
  }
  return $length
}
proc path_point {points distance} {
  for {set i 2} {$i < [llength $points]} {incr i 2} {
    lassign [lrange $points $i-2 $i+1] x0 y0 x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step || $i + 2 >= [llength $points]} {
      set f [expr {$step > 0 ? min(1.0, $distance / double($step)) : 0.0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lrange $points end-1 end]
}
proc chain_buffers {inst iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [path_length [chain_path $inst $iterm]]
  return [expr {max(1, int(ceil($distance / (30.0 * $dbu)))) + 1}]
}
proc sram_tap {iterm goal stage} {
  set best ""
  set best_cost 1e9
  set earliest ""
  set earliest_arrival 1e9
  foreach inst $::clock_buffers {
    set buffers [chain_buffers $inst $iterm]
    set arrival [expr {[pin_arrival [$inst findITerm A]] + $buffers * $stage}]
    if {$arrival <= $goal} {
      set cost [expr {$buffers + ($goal - $arrival) / 20.0}]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$arrival < $earliest_arrival} {
      set earliest $inst
      set earliest_arrival $arrival
    }
  }
  return [expr {$best ne "" ? $best : $earliest}]
}

# Build an SRAM's clock chain from a buffer's input
# The pin must already be on the buffer's input net, with the parasitics estimated since. Each
# insert_buffer on the SRAM pin puts the new buffer between the pin and the buffer before.
proc build_sram_chain {iterm tap} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name [[$iterm getInst] getName]
  set points [chain_path $tap $iterm]
  set length [path_length $points]
  set buffers [chain_buffers $tap $iterm]
  set segments [expr {$buffers - 1}]
  for {set index 0} {$index < $buffers} {incr index} {
    if {$index < $segments} {
      set distance [expr {$length * $index / double($segments)}]
    } else {
      set distance [expr {max(0.0, $length - 3.0 * $dbu)}]
    }
    lassign [path_point $points $distance] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_$index -net_name ${name}_clock_$index
  }
  return $buffers
}

# Remove an SRAM's clock chain, leaving its pin unconnected
proc remove_sram_chain {iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  set driver [net_driver $net]
  while {$driver ne "" && [sram_chain_member $driver]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    set driver [net_driver $net]
  }
}

# Hang each SRAM on the register tree
# The clock pins lie at the foot of the channels, up to 120 um from the nearest leaf buffer, and
# load 25 fF. Each SRAM therefore gets its own chain of BUFx12, one every 30 um at most and the
# last beside the pin, so that its slew stays within the limit at the slow corner. The chain
# starts on the input net of a buffer of the free register tree, picked with a stage delay of
# 35 ps, a little above the chains' own, so that the SRAM is clocked a little before its
# registers. The SRAM inputs need 50 ps of hold, so a late SRAM costs hold buffers, and an early
# one only costs setup margin on its inputs. The clock groups are balanced further down.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_taps {}
set walked ""
foreach entry $::sram_clocks {
  lassign $entry name root
  if {$root ne $walked} {
    clock_groups [$block findNet $root]
    set goal [expr {[mean_arrival [concat {*}[dict values $::clock_free]]] - 7.5}]
    set walked $root
  }
  set iterm [[$block findInst $name] findITerm clk]
  set tap [sram_tap $iterm $goal 35.0]
  if {$tap eq ""} {
    error "post_cts.tcl: no buffer on $root for $name"
  }
  lappend sram_taps $iterm $tap
  puts [format "CTS: %s/clk from the input of %s, %d buffers, %.1f ps at the tap against a goal of %.1f ps" \
    $name [$tap getName] [chain_buffers $tap $iterm] [pin_arrival [$tap findITerm A]] $goal]
}
foreach {iterm tap} $sram_taps {
  $iterm connect [[$tap findITerm A] getNet]
}
estimate_parasitics -placement
foreach {iterm tap} $sram_taps {
  build_sram_chain $iterm $tap
}

# Build the fabric clock's top by hand
# The fabric clock's port is on the west edge, and its registers sit in the two feedthrough
# columns at the west and east edges, with the clock gates of the columns in the SRAM channels
# beside them. The tree builder put the root at the centre of all of them, so the west column was
# clocked through a trunk to the middle of the block and back, and with the slew repair and the
# balancing the registers were clocked about 950 ps after the port at the slow corner. Under the
# 5% derates that took about 100 ps of setup from the ports into the columns and as much of hold
# (runs/signoff-3). The tree builder's buffers above the gates and registers are therefore
# replaced: a buffer beside the port drives a trunk east with a repeater in each SRAM channel,
# which ends in a hub in the channel beside the east column, and a string of as many buffers in
# the channel beside the west column drives the west hub, so that both sides see the same number
# of stages. Sinks between the thirds of the block hang on the nearest trunk repeater. The
# balancing below then evens out what remains.
proc fab_top_walk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isSequential]} {
      lappend ::fab_sinks $iterm
    } elseif {[string match BUF* [$master getName]]} {
      lappend ::fab_buffers $inst
      fab_top_walk [[$inst findITerm Y] getNet]
    } else {
      error "post_cts.tcl: clk_fab reaches [$inst getName] ([$master getName]) above its gates"
    }
  }
}
# The nearest place, at the same height, that no macro covers with a margin of 3 um
proc free_x_towards {x y step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {3 * $dbu}]
  foreach box [macro_boxes] {
    if {$y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin
        && $x > [$box xMin] - $margin && $x < [$box xMax] + $margin} {
      set edge [expr {$step < 0 ? [$box xMin] - $margin - 1 : [$box xMax] + $margin + 1}]
      return [free_x_towards $edge $y $step]
    }
  }
  return $x
}
proc free_x {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set west [free_x_towards $x $y -1]
  set east [free_x_towards $x $y 1]
  if {$west < [$core xMin]} {
    return $east
  }
  if {$east > [$core xMax]} {
    return $west
  }
  return [expr {$x - $west <= $east - $x ? $west : $east}]
}
proc fab_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
proc fab_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$inst findITerm A] connect $input
  set output [fab_net ${name}_y]
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}
set ::fab_sinks {}
set ::fab_buffers {}
set fab_port [[$block findBTerm clk_fab] getNet]
fab_top_walk $fab_port
foreach iterm $::fab_sinks {
  $iterm disconnect
}
foreach inst $::fab_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set core [$block getCoreArea]
set box [[$block findBTerm clk_fab] getBBox]
set port_x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
set port_y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
set third [expr {([$core xMax] - [$core xMin]) / 3}]
set west {}
set east {}
set middle {}
foreach iterm $::fab_sinks {
  lassign [$iterm getAvgXY] ok x y
  if {$x < [$core xMin] + $third} {
    lappend west $iterm
  } elseif {$x > [$core xMax] - $third} {
    lappend east $iterm
  } else {
    lappend middle $iterm
  }
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
if {![llength $west] || ![llength $east]} {
  error "post_cts.tcl: clk_fab has [llength $west] west and [llength $east] east sinks"
}
lassign [centre $east] east_x east_y
set east_x [free_x $east_x $east_y]
lassign [centre $west] west_x west_y
set west_x [free_x $west_x $west_y]
set root [fab_buffer clk_fab_port_buffer $port_x $port_y $fab_port]

# Trunk east: a repeater at most 65 um apart, each moved to the nearest place free of macros
set distance [expr {abs($east_x - $port_x) + abs($east_y - $port_y)}]
set stages [expr {max(1, int(ceil($distance / (65.0 * $dbu))))}]
set net $root
set trunk {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$port_x + ($east_x - $port_x) * $stage / double($stages)}]
  set y [expr {$stage < $stages ? $port_y : $east_y}]
  set x [free_x $x $y]
  set net [fab_buffer clkbuf_fab_trunk_$stage $x $y $net]
  lappend trunk $net $x $y
}
foreach iterm $east {
  $iterm connect $net
}

# West string: as many buffers, beside the west hub
set net $root
for {set stage 1} {$stage <= $stages} {incr stage} {
  set net [fab_buffer clkbuf_fab_west_$stage $west_x $west_y $net]
}
foreach iterm $west {
  $iterm connect $net
}

# Sinks in the middle third on the nearest trunk repeater
foreach iterm $middle {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 1e12
  foreach {net x y} $trunk {
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  $iterm connect $best
}
puts [format "CTS: clk_fab top rebuilt, %d tree buffers removed, %d stages to the east hub at %.1f %.1f, west hub at %.1f %.1f, %d west, %d east and %d middle sinks" \
  [llength $::fab_buffers] $stages [expr {$east_x / double($dbu)}] [expr {$east_y / double($dbu)}] \
  [expr {$west_x / double($dbu)}] [expr {$west_y / double($dbu)}] [llength $west] [llength $east] [llength $middle]]

# Repair slow clock nets
# The tree builder's nets above the leaves span up to 185 um, and some leaves 165 um, with up to
# 230 ps of slew at the slow corner on the placement's estimate, against the 60 ps limit. The
# loads of each clock net with more than 45 ps at a load are cut into groups of 40 um or less
# (half the net's span where that is smaller), and each group gets a BUFx12 at its centre, with a
# repeater every 30 um on the way from the driver. The groups' registers get a stage or more
# of delay, which the balancing below partly takes up.
proc sink_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc split_sinks {iterms limit} {
  lassign [sink_span $iterms] width height
  if {$width + $height <= $limit || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set middle [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$middle - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $middle end] {lindex $pair 1}]
  return [concat [split_sinks $low $limit] [split_sinks $high $limit]]
}
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc repair_clock_slew {limit rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getBTermCount] || [clock_net_driver $net] eq ""} {
        continue
      }
      set loads {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
          set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max])}]
        }
      }
      if {$worst > $limit} {
        lappend slow $net $loads
      }
    }
    if {![llength $slow]} {
      break
    }
    foreach {net loads} $slow {
      set driver [clock_net_driver $net]
      lassign [$driver getAvgXY] ok driver_x driver_y

      # Buffer a weak driver beside it first
      # A clock gate drives its net with a small cell, and a repeater at the loads left it 22 um
      # of wire at 82 ps of slew, however often it was repeated.
      if {![string match BUFx12* [[[$driver getInst] getMaster] getName]]} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] \
          -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
          -buffer_name clkbuf_slew_$::slew_buffers -net_name clknet_slew_$::slew_buffers
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] eq "INPUT"} {
            [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
          }
        }
        incr ::slew_buffers
        incr buffers
        continue
      }
      lassign [sink_span $loads] width height
      foreach group [split_sinks $loads [expr {min(40 * $dbu, ($width + $height) / 2)}]] {
        set x 0
        set y 0
        foreach iterm $group {
          lassign [$iterm getAvgXY] ok px py
          incr x $px
          incr y $py
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set stages [expr {max(1, int(ceil((abs($x - $driver_x) + abs($y - $driver_y)) / (30.0 * $dbu))))}]
        set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
          set fraction [expr {$stage / double($stages)}]
          insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {($driver_x + $fraction * ($x - $driver_x)) / double($dbu)}] \
              [expr {($driver_y + $fraction * ($y - $driver_y)) / double($dbu)}]] \
            -buffer_name clkbuf_slew_$::slew_buffers -net_name clknet_slew_$::slew_buffers
          incr ::slew_buffers
          incr buffers
        }
      }
    }
    puts "CTS: slew repair round $round, [expr {[llength $slow] / 2}] clock nets over $limit ps, $buffers buffers"
  }
}
set ::slew_buffers 0
repair_clock_slew 45.0 3

# Buffer each clock port, with repeaters to its root
# (the fabric clock's port buffer is part of its top, above)
# A port's net runs from the pin to root buffers deep in the core, so with the driver that the
# SDC assumes its slew reads about 120 ps, twice the clock slew limit. A buffer beside the pin
# takes the whole net. On the routed layout the pixel clock's port buffer still drove 133 um of
# wire to its roots, with 217 ps of slew at their inputs, so a net from the port buffer longer
# than 45 um gets a BUFx12 every 30 um at most on the straight line to its loads. Where the net
# has several loads, the last repeater stands at their median and drives them all.
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock {clk_pix clk_ring} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
  puts "CTS: $clock buffered at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
  set buffer [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
  set trunk [[[$buffer getInst] findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok px py
      lappend xs $px
      lappend ys $py
    }
  }
  set loads [llength $xs]
  set end_x [lindex [lsort -integer $xs] [expr {$loads / 2}]]
  set end_y [lindex [lsort -integer $ys] [expr {$loads / 2}]]
  set distance [expr {abs($end_x - $x) + abs($end_y - $y)}]
  if {$distance <= 45 * $dbu} {
    continue
  }
  set segments [expr {int(ceil($distance / (30.0 * $dbu)))}]
  set last [expr {$loads > 1 ? $segments : $segments - 1}]
  for {set index $last} {$index >= 1} {incr index -1} {
    set fraction [expr {$index / double($segments)}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$trunk getName] \
      -location [list [expr {($x + $fraction * ($end_x - $x)) / double($dbu)}] \
        [expr {($y + $fraction * ($end_y - $y)) / double($dbu)}]] \
      -buffer_name clkbuf_trunk_${clock}_$index -net_name clknet_trunk_${clock}_$index
  }
  puts [format "CTS: %s port buffer %.1f um from the median of %d loads, %d repeaters" $clock \
    [expr {$distance / double($dbu)}] $loads $last]
}

# Buffer the scan outputs
# Each scan_out port is driven by the AND gate beside it (scan_stitch.tcl); a buffer goes
# between them, as on every other output port.
set scan_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_buffers 0
foreach gate [$block getInsts] {
  if {![string match scan_out_gate_* [$gate getName]]} {
    continue
  }
  set output [$gate findITerm Y]
  set port_net [$output getNet]
  set index [string range [$gate getName] [string length scan_out_gate_] end]
  set gate_net [odb::dbNet_create $block scan_out_gate_${index}_y]
  $output disconnect
  $output connect $gate_net
  set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$index]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  lassign [$gate getLocation] gx gy
  $buffer setLocation $gx $gy
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
puts "CTS: $scan_buffers scan outputs buffered"

# Balance the clock groups
# The tree builder balances each clock to the gates' clock pins rather than to the registers
# below them, so the registers under the gates read 30 to 90 ps early. A clock's groups are
# its free registers, the registers under each gate and each SRAM, and the target is the latest
# mean of its register groups. A gated group more than 15 ps early gets BUFx12 in front of its
# gate's clock pin, and so does each early leaf net of the free registers when these are early
# as a whole. An early SRAM gets them at the head of its chain, and a late one gets a new chain
# from a buffer higher up, picked with its chain's measured stage delay. Each of three passes
# measures the arrivals again and takes the delay of one buffer from the pass before, starting
# from 30 ps, which is above it, so that the first pass falls short.
proc insert_delay {iterms count inst prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$::clock_delays -net_name ${prefix}_$::clock_delays
    incr ::clock_delays
  }
}
proc sram_head {iterm} {
  set head ""
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [sram_chain_member $driver]} {
    set head $driver
    set driver [net_driver [[$head findITerm A] getNet]]
  }
  return $head
}
set tolerance 15.0
set ::clock_delays 0
set buffer_delay {clk_pix 30.0 clk_fab 30.0 clk_ring 30.0}
set delayed {}
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set delays {}
  set sram_taps {}
  set summary {}
  foreach clock {clk_pix clk_fab clk_ring} {
    clock_groups [[$block findBTerm $clock] getNet]
    set free_mean [mean_arrival [concat {*}[dict values $::clock_free]]]
    set target $free_mean
    set means {}
    dict for {gate iterms} $::clock_gated {
      dict set means $gate [mean_arrival $iterms]
      set target [expr {max($target, [dict get $means $gate])}]
    }
    foreach iterm $::clock_srams {
      dict set means [[$iterm getInst] getName] [pin_arrival $iterm]
    }

    # Report the groups after the last pass
    if {$pass == 4} {
      set gated [lmap gate [dict keys $::clock_gated] {dict get $means $gate}]
      set line [format "CTS: %s balanced, free registers %.1f ps, gated groups %.1f to %.1f ps" $clock \
        $free_mean [tcl::mathfunc::min $target {*}$gated] [tcl::mathfunc::max $target {*}$gated]]
      if {[llength $::clock_srams]} {
        set srams [lmap iterm $::clock_srams {dict get $means [[$iterm getInst] getName]}]
        append line [format ", SRAMs %.1f to %.1f ps" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
      }
      puts $line
      continue
    }

    # Take one buffer's delay from the groups delayed in the pass before
    set shift 0.0
    set count 0
    foreach {name mean buffers} [expr {[dict exists $delayed $clock] ? [dict get $delayed $clock] : {}}] {
      set shift [expr {$shift + [dict get $means $name] - $mean}]
      incr count $buffers
    }
    if {$count > 0 && $shift > 0} {
      dict set buffer_delay $clock [expr {max(5.0, $shift / $count)}]
    }
    set delay [dict get $buffer_delay $clock]
    dict set delayed $clock {}
    set buffers 0
    set moved 0

    # Delay the early gated groups in front of their gates
    dict for {gate iterms} $::clock_gated {
      set early [expr {$target - [dict get $means $gate]}]
      set count [expr {int(round(($early - $tolerance / 2) / $delay))}]
      if {$early > $tolerance && $count > 0} {
        set inst [$block findInst $gate]
        lappend delays [list [$inst findITerm CLK]] $count $inst clkbuf_balance
        dict lappend delayed $clock $gate [dict get $means $gate] $count
        incr buffers $count
      }
    }

    # Delay the early free leaves in front of their registers
    if {$target - $free_mean > $tolerance} {
      dict for {net iterms} $::clock_free {
        set early [expr {$target - [mean_arrival $iterms]}]
        set count [expr {int(round(($early - $tolerance / 2) / $delay))}]
        if {$early > $tolerance && $count > 0} {
          lappend delays $iterms $count [net_driver [$block findNet $net]] clkbuf_balance
          incr buffers $count
        }
      }
    }

    # Delay each early SRAM at the head of its chain, and start a late one higher up
    foreach iterm $::clock_srams {
      set name [[$iterm getInst] getName]
      set head [sram_head $iterm]
      set arrival [dict get $means $name]
      set early [expr {$target - $arrival}]
      set count [expr {int(round(($early - $tolerance / 2) / $delay))}]
      if {$early > $tolerance && $count > 0} {
        lappend delays [list [$head findITerm A]] $count $head ${name}_clock_delay
        dict lappend delayed $clock $name $arrival $count
        incr buffers $count
      } elseif {$early < 0} {
        set stages 0
        set driver [net_driver [$iterm getNet]]
        while {$driver ne "" && [sram_chain_member $driver]} {
          incr stages
          set driver [net_driver [[$driver findITerm A] getNet]]
        }
        set stage [expr {($arrival - [pin_arrival [$head findITerm A]]) / $stages}]
        lappend sram_taps $iterm [sram_tap $iterm [expr {$target - $tolerance / 2}] $stage]
        incr moved
      }
    }
    lappend summary [format "CTS: %s balance pass %d, target %.1f ps, %d buffers of %.1f ps, %d SRAM chains moved" \
      $clock $pass $target $buffers $delay $moved]
  }

  # Change the trees only once every clock is measured
  # A change to a clock tree makes the timer update every path below it, at the next query.
  foreach {iterms count inst prefix} $delays {
    insert_delay $iterms $count $inst $prefix
  }
  foreach {iterm tap} $sram_taps {
    remove_sram_chain $iterm
    $iterm connect [[$tap findITerm A] getNet]
  }
  if {[llength $sram_taps]} {
    estimate_parasitics -placement
  }
  foreach {iterm tap} $sram_taps {
    build_sram_chain $iterm $tap
  }
  foreach line $summary {
    puts $line
  }
}

# Loads of a clock net through its buffers, and removal of buffers left without loads
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && ![[$inst getMaster] isSequential]} {
      lappend loads {*}[buffer_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTermCount] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
# Clock late port register leaves from higher up
# Sign-off holds the registers on port paths within 5% of the period of their clock's mean
# arrival. The pixel clock's output registers stand at the foot of an SRAM channel, 165 um below
# the tree, and the repeaters to them clocked them 67 ps after the mean at the slow corner
# (runs/signoff-3), while balancing only delays early groups. Each leaf of free registers with a
# register on a port path that is clocked more than the tolerance after the clock's mean loses
# the repeaters above its leaf buffer, and the leaf buffer gets a chain of its own, as an SRAM
# does, from the tree buffer that clocks the leaf at the mean.
proc port_registers {ports} {
  set registers {}
  foreach path [find_timing_paths -from [get_ports $ports] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [get_ports $ports] -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $registers
}
set leaf_chains 0
foreach {clock ports} {clk_pix pix_* clk_fab fab_* clk_ring ring_*} {
  estimate_parasitics -placement
  set registers [port_registers $ports]
  clock_groups [[$block findBTerm $clock] getNet]
  set mean [mean_arrival [concat {*}[dict values $::clock_free] {*}[dict values $::clock_gated]]]
  set late_leaves {}
  dict for {net iterms} $::clock_free {
    set ported 0
    foreach iterm $iterms {
      if {[dict exists $registers [$iterm getInst]]} {
        incr ported
      }
    }
    set late [expr {[mean_arrival $iterms] - $mean}]
    set leaf [net_driver [$block findNet $net]]
    if {!$ported || $late <= $tolerance || $leaf eq "" || [$leaf findITerm A] eq "NULL"} {
      continue
    }
    set input [$leaf findITerm A]
    lappend late_leaves $input [expr {[pin_arrival $input] - $late}] $late $ported
  }
  foreach {input goal late ported} $late_leaves {
    set net [$input getNet]
    $input disconnect
    remove_idle_buffers $net
    clock_groups [[$block findBTerm $clock] getNet]
    estimate_parasitics -placement
    set tap [sram_tap $input $goal 35.0]
    $input connect [[$tap findITerm A] getNet]
    estimate_parasitics -placement
    set buffers [build_sram_chain $input $tap]
    incr leaf_chains

    # Delay the new chain at its head to the mean
    # The tap is picked at 35 ps a chain buffer, above what a buffer takes, and with the fewest
    # buffers, so the leaf can come out up to 90 ps early.
    set leaf [$input getInst]
    set head [net_driver [$input getNet]]
    while 1 {
      set up [net_driver [[$head findITerm A] getNet]]
      if {$up eq "" || [string first "[$leaf getName]_clock_" [$up getName]] != 0} {
        break
      }
      set head $up
    }
    set registers_of_leaf {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend registers_of_leaf $iterm
      }
    }
    set delays 0
    for {set pass 1} {$pass <= 3} {incr pass} {
      estimate_parasitics -placement
      set early [expr {$mean - [mean_arrival $registers_of_leaf]}]
      set count [expr {int(round($early / 23.0))}]
      if {$pass == 3 || $early <= $tolerance / 2 || $count < 1} {
        break
      }
      insert_delay [list [$head findITerm A]] $count $head [$leaf getName]_clock_delay
      incr delays $count
    }
    puts [format "CTS: %s leaf %s with %d port registers %.1f ps late, now %d buffers from the input of %s and %d delay buffers, %.1f ps from the mean" \
      $clock [$leaf getName] $ported $late $buffers [$tap getName] $delays [expr {[mean_arrival $registers_of_leaf] - $mean}]]
  }
}
puts "CTS: $leaf_chains late port register leaves clocked from higher up"

# Repair the clock nets that the balancing buffers left slow
repair_clock_slew 45.0 2

# Order each scan chain by clock leaf
# The chains were stitched by location before the tree, so neighbours in a chain often hang on
# different branches, and each such shift path needed hold buffers for the skew and the derate
# of the branches (runs/cts-2). Each chain keeps its flops, its ends and its last flop, and
# visits its leaves grouped by parent net, each leaf's flops in their old order.
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt]
set chain_lines [split [read $chain_file] "\n"]
close $chain_file
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains, generated by flow/scan_stitch.tcl after global placement and ordered by clock"
puts $report "# leaf in flow/post_cts.tcl"
puts $report "# Each flop inverts (SDFH has only QN), and scan_out is the last QN ANDed with scan_mode."
puts $report "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out,"
puts $report "# named as in the netlist, without the database's escapes"
set changes_before 0
set changes_after 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while 1 {
    set next ""
    foreach iterm [buffer_loads $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  set first_net [[[lindex $order 0] findITerm SI] getNet]

  # Key each flop by its parent net and leaf net
  set first_seen [dict create]
  set keyed {}
  set position 0
  set previous ""
  foreach inst [lrange $order 0 end-1] {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [net_driver $leaf]
    set parent [expr {[$driver findITerm A] ne "NULL" ? [[$driver findITerm A] getNet] : [[$driver findITerm CLK] getNet]}]
    foreach key [list $parent $leaf] {
      if {![dict exists $first_seen $key]} {
        dict set first_seen $key $position
      }
    }
    if {$previous ne "" && $leaf ne $previous} {
      incr changes_before
    }
    set previous $leaf
    lappend keyed [list [dict get $first_seen $parent] [dict get $first_seen $leaf] $position $inst]
    incr position
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set new_order [concat [lmap entry $keyed {lindex $entry 3}] [lindex $order end]]

  # Link each flop's SI to its new predecessor's QN
  set net $first_net
  set previous ""
  foreach inst $new_order {
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne $net} {
      $si disconnect
      $si connect $net
      remove_idle_buffers $old_net
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes_after
    }
    set previous $leaf
    set net [[$inst findITerm QN] getNet]
  }
  set header [lsearch -inline -glob $chain_lines "chain $index *"]
  if {[llength $new_order] != [lindex $header 3]} {
    error "post_cts.tcl: chain $index has [llength $new_order] flops, the stitch gave [lindex $header 3]"
  }
  puts $report $header
  foreach inst $new_order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $report
puts "CTS: scan chains ordered by clock leaf, $changes_before leaf changes along the chains before, $changes_after after"

# Read the constraints again with the tree built
# The port budgets then count from the registers' clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CAC_FUNC_SDC)
read_sdc $::env(CAC_SCAN_SDC)
read_sdc $::env(CAC_TREE_SDC)

# Leave scan enable free, but untimed from its port
# The shift paths from each scan flop to the next then get hold repair, which the functional
# mode's case analysis would hide. The port itself is timed against clk_pix alone, so its paths
# into the fabric and ring domains would read tens of ns short; shift mode times it at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Hold the reset synchronizers' inputs to a minimum delay
# Functional mode leaves the reset ports untimed for hold, but shift mode times them against the
# clock's mean arrival at the registers, and the pixel reset's synchronizer missed hold there by
# 35 ps at the slow corner (runs/signoff-2). A minimum delay of 100 ps from each reset port to its
# first stage, free of clock latency, covers that. An input delay at the mean arrival instead also
# moved the ports' maximum input delay there, which broke their maximum delay (runs/cts-3).
unset_path_exceptions -hold -from [get_ports {rst_pix_n rst_fab_n rst_ring_n}]
set_min_delay -ignore_clock_latency 100 -from [get_ports {rst_pix_n rst_fab_n rst_ring_n}] \
  -to [get_pins {u_reset_pix*first*/D u_reset_fab*first*/D u_reset_ring*first*/D}]

# Repair slew, capacitance and fanout
# Case analysis held scan enable and scan mode constant until now, so their nets, with 15,449
# scan flops on the first and the scan outputs and clock gates on the second, are buffered here.
# Scan mode is held at 0 again for timing repair.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold
# Hold repair may take setup slack down to CAC_HOLD_SETUP_MARGIN, below the setup pass's margin.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing -hold -setup_margin $::env(CAC_HOLD_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
puts [format "CTS: after repair, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
