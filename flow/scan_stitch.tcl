# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Follow a net back through buffers, inverters and clock gates to a port or a register
# Returns the port's name, or the driving register's instance, or nothing for logic.
proc net_source { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB[0-9])} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^SDF} $master] } {
      return [list register $inst]
    } else {
      return {}
    }
  }
  return {}
}

# Find the net that the loads of an input port hang on, past its port buffer
proc port_load_net { name } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if { [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "A" } {
      set output [[$iterm getInst] findITerm Y]
      if { [$output getNet] != "NULL" } {
        return [$output getNet]
      }
    }
  }
  return $net
}

# Sort the scan flops by clock domain
set domains [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF} [[$inst getMaster] getName]] } {
    continue
  }
  set source [net_source [[$inst findITerm CLK] getNet]]
  if { [lindex $source 0] != "port" || ![string match clk_* [lindex $source 1]] } {
    utl::error FLW 961 "No clock port found for [$inst getName]."
  }
  dict lappend domains [lindex $source 1] $inst
  dict set clock_of $inst [lindex $source 1]
}

# Collect the registers and ports in the fan-in of a net, through up to four gates
proc fan_in_sources { net } {
  set sources {}
  set nets [list $net]
  set seen [dict create]
  for { set depth 0 } { $depth < 5 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] == "INPUT" } {
          lappend sources [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [regexp {^SDF} [[$inst getMaster] getName]] } {
        lappend sources $inst
      } elseif { ![[$inst getMaster] isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sources
}

# Mark the registers that sample another domain or a reset port, synchronizer first stages
# among them, so that no chain ends on one
set first_stages [dict create]
dict for {clock insts} $domains {
  foreach inst $insts {
    foreach source [fan_in_sources [[$inst findITerm D] getNet]] {
      if { [string match rst_* $source] ||
        ([dict exists $clock_of $source] && [dict get $clock_of $source] != $clock) } {
        dict set first_stages $inst 1
        break
      }
    }
  }
}
puts "Scan: [dict size $first_stages] registers sample another domain or a reset port"

# Give each domain one chain, then each further chain to the domain with the longest chains
set shares [dict create]
dict for {clock insts} $domains {
  dict set shares $clock 1
}
for { set assigned [dict size $shares] } { $assigned < $chain_count } { incr assigned } {
  set longest ""
  dict for {clock insts} $domains {
    set length [expr { double([llength $insts]) / [dict get $shares $clock] }]
    if { $longest == "" || $length > $longest_length } {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Cut each domain into strips west to east and snake each strip from north to south
# Bands of 5 um run alternately west and east. Where a strip has a gap of more than 20 um, as
# between the two feedthrough columns, each side is snaked in turn, so the chain crosses once.
set chains {}
set band [expr { 5 * $dbu }]
set gap [expr { 20 * $dbu }]
dict for {clock insts} $domains {
  set share [dict get $shares $clock]
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  for { set strip 0 } { $strip < $share } { incr strip } {
    set first [expr { $strip * [llength $by_x] / $share }]
    set last [expr { ($strip + 1) * [llength $by_x] / $share - 1 }]
    set cluster 0
    set previous [lindex $by_x $first 1]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign [[lindex $entry 0] getLocation] x y
      if { $x - $previous > $gap } {
        incr cluster
      }
      set previous $x
      set row [expr { (1000000000 - $y) / $band }]
      lappend keyed [list [lindex $entry 0] $cluster $row [expr { $row % 2 ? -$x : $x }]]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set order [lmap entry [lsort -integer -index 1 $keyed] { lindex $entry 0 }]

    # Move a first stage off the end of the chain
    if { [dict exists $first_stages [lindex $order end]] } {
      for { set position [expr { [llength $order] - 2 }] } { $position >= 0 } { incr position -1 } {
        if { ![dict exists $first_stages [lindex $order $position]] } {
          set swap [lindex $order $position]
          lset order $position [lindex $order end]
          lset order end $swap
          break
        }
      }
    }
    set centre [expr { ([lindex $by_x $first 1] + [lindex $by_x $last 1]) / 2 }]
    lappend chains [list $centre $clock $order]
  }
}

# Number the chains west to east, like the scan ports
set chains [lsort -integer -index 0 $chains]
set scan_mode [port_load_net scan_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains, generated by flow/scan_stitch.tcl after global placement"
puts $report "# Each flop inverts (SDFH has only QN), and scan_out is the last QN ANDed with scan_mode."
puts $report "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out,"
puts $report "# named as in the netlist, without the database's escapes"
set index 0
foreach chain $chains {
  lassign $chain centre clock order

  # Link scan_in, each flop's QN to the next SI, and the last QN through the AND to scan_out
  set net [port_load_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set net [$output getNet]
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode

  # Drive scan_out through its port buffer where it has one, and drop the tie cell left idle
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [[$port getNet] getFirstOutput]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm Y] connect $gate_net
  if { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set sink [[$driver getInst] findITerm A]
    set old_net [$sink getNet]
    $sink disconnect
    $sink connect $gate_net
  } else {
    set old_net [$port getNet]
    $port disconnect
    $port connect $gate_net
  }
  if { [$old_net getBTermCount] == 0 && [$old_net getITermCount] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [regexp {^TIE} [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }

  # Put the gate beside the scan_out pin
  set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
  $gate setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMax]
  $gate setPlacementStatus PLACED

  puts $report "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
  puts [format "Scan: chain %2d %-8s %5d flops" $index $clock [llength $order]]
  incr index
}
close $report
