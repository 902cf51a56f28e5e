source [file join [file dirname [info script]] layout_session.tcl]

# Mode name and SDC, in pairs.
set modes [setting MODES "func constraints/func.sdc shift constraints/shift.sdc"]

# ONE MODE AND CORNER
# set_max_transition is wrapped while the SDC is read, so that each -clock_path limit is kept
# by clock.
if {[info exists ::env(SESSION_CORNER)]} {
  set mode $::env(SESSION_MODE)
  set limits [dict create]
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
      foreach clock [lindex $args end] {
        set name [get_name $clock]
        if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
          dict set ::limits $name $value
        }
      }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
  }
  read_corner $::env(SESSION_CORNER) [dict get $modes $mode]

  # Worst slew on the clock nets
  set worst [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      dict incr worst $name,count
      if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
        dict incr worst $name,over
      }
      if {![dict exists $worst $name,slew] || $slew > [dict get $worst $name,slew]} {
        dict set worst $name,slew $slew
        dict set worst $name,pin [get_full_name $pin]
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "-"}]
    if {![dict exists $worst $name,count]} {
      puts "ROW $mode $::env(SESSION_CORNER) $name 0 0 $limit 0 -"
      continue
    }
    set over [expr {[dict exists $worst $name,over] ? [dict get $worst $name,over] : 0}]
    puts [format "ROW %s %s %s %d %.4f %s %d %s" $mode $::env(SESSION_CORNER) $name \
      [dict get $worst $name,count] [dict get $worst $name,slew] $limit $over [dict get $worst $name,pin]]
  }
  exit 0
}

# ALL MODES AND CORNERS
set jobs {}
foreach {mode sdc} $modes {
  foreach corner [dict keys $corners] {
    lappend jobs [list SESSION_MODE $mode SESSION_CORNER $corner]
  }
}
set rows [run_sessions [info script] $jobs]

set misses 0
set limited 0
puts [format "%-6s %-13s %-9s %6s %7s %6s %5s  %-8s %s" mode corner clock pins worst limit over result "worst pin"]
foreach row $rows {
  lassign $row mode corner clock count slew limit over pin
  set result pass
  if {$count == 0} {
    set result "FAIL no pins"
  } elseif {$limit eq "-"} {
    set result "no limit"
  } else {
    incr limited
    if {$over} {
      set result FAIL
    }
  }
  if {[string match FAIL* $result]} {
    incr misses
  }
  puts [format "%-6s %-13s %-9s %6d %7.3f %6s %5d  %-8s %s" $mode $corner $clock $count $slew $limit $over $result $pin]
}
puts "Slew in ns, the larger of rise and fall, at every pin of the clock nets, against the SDC's set_max_transition -clock_path."
foreach note $session_notes {
  puts $note
}
if {!$limited} {
  puts "clock_slew: no SDC limits the clock paths, nothing to judge"
  exit 0
}
if {$misses} {
  puts "clock_slew: $misses of [llength $rows] rows missed"
  exit 1
}
puts "clock_slew: pass"
