# Timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the leaf buffers of a clock net's tree, down to the clock gates
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set below [leaf_buffers [$output getNet]]
        if {[llength $below]} {
          lappend leaves {*}$below
        } else {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside the nearest leaf buffer of its clock's tree, fed from
# the leaf's input, so that it is clocked about with the leaf's registers. The buffer drives the
# long wire down to the SRAM's pin, up to 120 um at the foot of a channel. Fed from the same net
# but placed at the SRAM, the buffer put the SRAMs 200 ps after their registers at 370 ps slew.
set sram_buffers {}
foreach entry $::sram_clocks {
  lassign $entry name root
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf [leaf_buffers [$block findNet $root]] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "post_cts.tcl: no leaf buffer on $root for $name"
  }
  $iterm connect [[$nearest findITerm A] getNet]
  lassign [$nearest getLocation] x y
  lappend sram_buffers [list $name [[$nearest getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "CTS: $name/clk beside [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
}

# Buffer each SRAM clock pin
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry name master x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $name/clk] -location [list $x $y] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}

# Buffer each clock port
# A port's net runs from the pin to root buffers deep in the core, so with the driver that the
# SDC assumes its slew reads about 120 ps, twice the clock slew limit. A buffer beside the pin
# takes the whole net.
estimate_parasitics -placement
set core [$block getCoreArea]
foreach clock {clk_pix clk_fab clk_ring} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $clock \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${clock}_port_buffer -net_name ${clock}_port
  puts "CTS: $clock buffered at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}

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

# Repair slew, capacitance and fanout
# Case analysis held scan enable constant until now, so its net of 15,449 scan flops and the
# clock gate enables behind it are buffered here.
estimate_parasitics -placement
repair_design_helper

# Repair setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
