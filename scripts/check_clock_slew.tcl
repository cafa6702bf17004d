# Clock tree slew check

set root [file normalize [file join [file dirname [info script]] ..]]

proc usage {} {
  puts stderr "usage: tclsh scripts/check_clock_slew.tcl \[-limit PS\] \[-odb FILE\] \[-spef FILE | -estimate\]"
  puts stderr "         \[-corners {slow fast typical}\] \[-modes {func shift}\] \[-sdc_dir DIR\] \[-jobs N\] \[-log_dir DIR\]"
  exit 2
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Measure one corner and mode
proc measure {} {
  global root
  set corner [setting SLEW_CORNER ""]
  set mode [setting SLEW_MODE ""]
  set limit [setting SLEW_LIMIT 60]
  set odb [setting SLEW_ODB $root/build/cac/results/asap7/cac/base/6_final.odb]
  set spef [setting SLEW_SPEF [file rootname $odb].spef]
  set estimate [setting SLEW_ESTIMATE 0]
  set sdc_dir [setting SLEW_SDC_DIR $root/flow/constraints]
  set label "clock_slew: $corner $mode:"
  if {$corner ni {slow fast typical} || $mode ni {func shift}} {
    error "SLEW_CORNER must be slow, fast or typical and SLEW_MODE func or shift"
  }
  if {![string is double -strict $limit] || $limit <= 0} {
    error "SLEW_LIMIT must be a positive number of ps"
  }

  # Collect the Liberty files of the corner
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {L R SL} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  set macros [lsort [glob -nocomplain $root/build/views/fakeram7_*.lib]]
  if {[llength $macros] == 0} {
    error "no SRAM views in $root/build/views (run scripts/strip_macro_power.py)"
  }
  lappend libraries {*}$macros $root/views/cac_tsense_[string tolower $tag].lib

  # Stop on a missing input before loading anything
  set sdc_files [list $sdc_dir/cac_$mode.sdc $sdc_dir/cac_scan.sdc $sdc_dir/cac_tree.sdc]
  foreach path [list {*}$libraries $odb {*}[expr {$estimate ? {} : [list $spef]}] {*}$sdc_files] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }

  # Load the views and the layout
  puts "$label reading [llength $libraries] Liberty files and $odb"
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb

  # Annotate the parasitics before the constraints, whose port budgets time the clock tree
  # The single OpenRCX extraction serves every corner, since the kit has one RC deck.
  if {$estimate} {
    puts "$label estimating parasitics from the placement, clock wires on M5 as in the flow"
    source $flow_home/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    puts "$label reading $spef"
    read_spef $spef
  }

  # Read the mode's constraints as the flow does once the tree is built
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    puts "$label reading $sdc"
    read_sdc $sdc
  }

  # Find the limit that the constraints set on the clock paths
  # The timer applies a -clock_path limit only to ideal clocks, so with the propagated tree it would check
  # these pins against the Liberty limit instead. Read the value from the constraint files for that reason.
  set sdc_limits {}
  foreach sdc $sdc_files {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments]
          && [lsearch -exact $arguments -clock_path] >= 0 && [string match {*\[all_clocks\]*} $arguments]} {
        foreach word $arguments {
          if {[string is double -strict $word]} {
            lappend sdc_limits $word
          }
        }
      }
    }
    close $file
  }
  set limit_ok [expr {[llength $sdc_limits] > 0}]
  foreach value $sdc_limits {
    if {abs($value - $limit) > 1e-6} {
      set limit_ok 0
    }
  }
  if {[llength $sdc_limits] == 0} {
    puts "$label FAIL, the constraints set no clock-path max transition on all clocks"
  } elseif {!$limit_ok} {
    puts "$label FAIL, the constraints set a clock-path max transition of [join $sdc_limits {, }] ps, not $limit ps"
  } else {
    puts "$label the constraints set the same clock-path max transition, $limit ps"
  }

  # Gather the clock network: the clock ports and every pin that the timer puts on a clock tree
  set pins {}
  foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set register_pins 0
  foreach pin $pins {
    if {[dict exists $registers [get_full_name $pin]]} {
      incr register_pins
    }
  }

  # Find the clock nets that the SPEF leaves without parasitics
  set bare 0
  if {!$estimate} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated [dict create]
    foreach line [split $report \n] {
      if {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
      }
    }
    # The tree builder's dummy loads drive no net, so their outputs need no parasitics
    foreach pin $pins {
      if {[dict exists $unannotated [get_full_name $pin]] && [$pin net] ne "NULL"} {
        incr bare
      }
    }
    puts "$label $bare clock net drivers without parasitics, [dict size $unannotated] unannotated drivers in the whole design"
  }

  # Compare the late rise and fall slew of each pin with the limit
  set worst -1.0
  set worst_pin ""
  set worst_edge ""
  set unset 0
  set violations {}
  foreach pin $pins {
    set pin_worst -1.0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && $slew > $pin_worst} {
        set pin_worst $slew
        set pin_edge $edge
      }
    }
    if {$pin_worst <= 0.0} {
      incr unset
      continue
    }
    if {$pin_worst > $worst} {
      set worst $pin_worst
      set worst_pin [get_full_name $pin]
      set worst_edge $pin_edge
    }
    if {$pin_worst > $limit} {
      lappend violations [list $pin_worst $pin_edge [get_full_name $pin]]
    }
  }
  set over [llength $violations]

  # Report the corner and mode
  puts [format "%s %d pins measured, %d of them register and macro clock pins" $label [llength $pins] $register_pins]
  if {$worst_pin ne ""} {
    puts [format "%s worst slew %.1f ps (%s) at %s" $label $worst $worst_edge $worst_pin]
  }
  puts [format "%s %d pins over %s ps, %d pins without a slew" $label $over $limit $unset]
  foreach violation [lrange [lsort -real -decreasing -index 0 $violations] 0 9] {
    lassign $violation slew edge name
    puts [format "%s   %.1f ps (%s) at %s" $label $slew $edge $name]
  }
  set passed [expr {[llength $pins] > 0 && $unset == 0 && $bare == 0 && $over == 0 && $limit_ok}]
  puts [format "%s RESULT %s pins=%d worst=%.1f over=%d pin=%s" $label [expr {$passed ? "PASS" : "FAIL"}] \
    [llength $pins] $worst $over $worst_pin]
  return $passed
}

# Measure here when OpenROAD runs this file
# tclsh runs it as the driver below, which starts one OpenROAD session for each corner and mode, because delays
# of several corners in one session mix. Settings come from SLEW_CORNER, SLEW_MODE, SLEW_LIMIT (default 60 ps),
# SLEW_ODB, SLEW_SPEF, SLEW_ESTIMATE and SLEW_SDC_DIR, since openroad takes no script arguments.
if {[namespace exists ::ord]} {
  if {[catch {measure} passed]} {
    puts "clock_slew: [setting SLEW_CORNER ?] [setting SLEW_MODE ?]: RESULT FAIL error: [lindex [split $passed \n] 0]"
    exit 1
  }
  exit [expr {$passed ? 0 : 1}]
}

# Read the arguments
set options [dict create -limit 60 -odb $root/build/cac/results/asap7/cac/base/6_final.odb -spef "" -estimate 0 \
  -corners {slow fast typical} -modes {func shift} -sdc_dir $root/flow/constraints -jobs 1 -log_dir ""]
for {set index 0} {$index < [llength $argv]} {incr index} {
  set key [lindex $argv $index]
  if {$key eq "-estimate"} {
    dict set options -estimate 1
  } elseif {[dict exists $options $key] && $index + 1 < [llength $argv]} {
    dict set options $key [lindex $argv [incr index]]
  } else {
    usage
  }
}
set limit [dict get $options -limit]
if {![string is double -strict $limit] || $limit <= 0} {
  usage
}
set odb [file normalize [dict get $options -odb]]
set spef [dict get $options -spef]
if {[dict get $options -estimate]} {
  set spef ""
} elseif {$spef eq ""} {
  set spef [file rootname $odb].spef
}
if {$spef ne ""} {
  set spef [file normalize $spef]
}
set jobs [dict get $options -jobs]
if {![string is integer -strict $jobs] || $jobs < 1 || $jobs > 4} {
  usage
}
set threads [expr {4 / $jobs}]
set log_dir [dict get $options -log_dir]
if {$log_dir ne ""} {
  file mkdir $log_dir
}

# Fail early on a missing input, so that no session starts in vain
set missing {}
foreach path [list $odb {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "check_clock_slew: FAIL, missing [join $missing {, }]"
  exit 1
}
puts "check_clock_slew: $odb, [expr {$spef eq "" ? "parasitics estimated from the placement" : $spef}], limit $limit ps"

# Start a session for each corner and mode, at most jobs at a time
set queue {}
foreach corner [dict get $options -corners] {
  if {$corner ni {slow fast typical}} {
    usage
  }
  foreach mode [dict get $options -modes] {
    if {$mode ni {func shift}} {
      usage
    }
    lappend queue [list $corner $mode]
  }
}
set running 0
set results [dict create]

proc start {} {
  global queue running jobs threads limit odb spef options log_dir root
  while {$running < $jobs && [llength $queue]} {
    set queue [lassign $queue job]
    lassign $job corner mode
    set ::env(SLEW_CORNER) $corner
    set ::env(SLEW_MODE) $mode
    set ::env(SLEW_LIMIT) $limit
    set ::env(SLEW_ODB) $odb
    set ::env(SLEW_SPEF) $spef
    set ::env(SLEW_ESTIMATE) [dict get $options -estimate]
    set ::env(SLEW_SDC_DIR) [file normalize [dict get $options -sdc_dir]]
    set log ""
    if {$log_dir ne ""} {
      set log [open [file join $log_dir ${corner}_$mode.log] w]
    }
    dict set ::results $job [dict create start [clock seconds] line "" log $log status 1 seconds 0]
    set command [list openroad -no_splash -no_init -threads $threads -exit [file join $root scripts check_clock_slew.tcl]]
    if {[catch {open "|$command 2>@1"} channel]} {
      puts "clock_slew: $corner $mode: cannot start openroad, $channel"
      continue
    }
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list follow $channel $job]
    incr running
  }
  if {$running == 0} {
    set ::done 1
  }
}

# Pass on the session's progress and keep its verdict
proc follow {channel job} {
  global running results
  set log [dict get $results $job log]
  while {[gets $channel line] >= 0} {
    if {$log ne ""} {
      puts $log $line
    }
    if {[string match "clock_slew:*" $line] || [regexp {ERROR|^Error} $line]} {
      puts $line
    }
    if {[regexp {RESULT (.*)$} $line -> verdict]} {
      dict set results $job line $verdict
    }
  }
  if {![eof $channel]} {
    return
  }
  fconfigure $channel -blocking 1
  set status [catch {close $channel}]
  if {$log ne ""} {
    close $log
  }
  dict set results $job status $status
  dict set results $job seconds [expr {[clock seconds] - [dict get $results $job start]}]
  incr running -1
  start
}

set done 0
start
vwait done

# Sum up
set failures 0
puts [format "%-8s %-6s %6s %8s %6s %6s  %s" corner mode pins worst over time verdict]
dict for {job record} $results {
  lassign $job corner mode
  set line [dict get $record line]
  set passed [expr {[dict get $record status] == 0 && [string match "PASS *" $line]}]
  if {!$passed} {
    incr failures
  }
  regexp {pins=(\d+)} $line -> pins
  regexp {worst=([-0-9.]+)} $line -> worst
  regexp {over=(\d+)} $line -> over
  foreach name {pins worst over} {
    if {![info exists $name]} {
      set $name -
    }
  }
  puts [format "%-8s %-6s %6s %8s %6s %5ds  %s" $corner $mode $pins $worst $over [dict get $record seconds] \
    [expr {$passed ? "PASS" : "FAIL"}]]
  unset -nocomplain pins worst over
}
puts "check_clock_slew: [expr {$failures ? "FAIL ($failures of [dict size $results] corners and modes)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
