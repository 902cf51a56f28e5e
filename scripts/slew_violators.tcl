# SLEW AND LOAD MISSES WITH THE SIGN-OFF'S TIMER
# The slew ECO takes its list from OpenSTA on the DEF and SPEF of the repaired layout, one
# session a mode, at ss, where slews are largest. Sign-off's own extraction read up to 28% more
# slew than the flow's on the 100 MHz grade (0.510 ns against 0.397 ns on a 370 um net at the
# east edge, limit 0.5), so a pin counts from SHARE (0.75) of its slew or capacitance limit.
# Writes the driver of each such net, macro pins aside, one name a line.
source [file join [file dirname [info script]] layout_session.tcl]

set share [setting SHARE 0.75]
set out [setting VIOLATORS_OUT ""]
set modes [setting MODES ""]
if {$out eq "" || $modes eq ""} {
  puts "ERROR: VIOLATORS_OUT and MODES must be set"
  exit 2
}

# ONE MODE
# set_max_transition and set_max_capacitance are read at SHARE of their value.
if {[info exists ::env(SESSION_MODE)]} {
  foreach command {set_max_transition set_max_capacitance} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
      set index [lsearch -exact $args $value]
      uplevel 1 [list ::sdc_COMMAND {*}[lreplace $args $index $index [expr {$value * $::share}]]]
    }]
  }
  set ::clock_tree_built 1
  set session $::env(SESSION_MODE)
  read_corner ss_100C_1v60 [dict get $modes [expr {$session eq "scan" ? "func" : $session}]]
  if {$session eq "scan"} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set block [ord::get_db_block]
  with_output_to_variable report [list report_check_types -max_slew -max_capacitance -violators]
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] == 0} {
        set driver [[$other getInst] getName]
        if {$driver ni $drivers} { lappend drivers $driver }
      }
    }
  }
  # Liberty limits apply to the scan flops' SCE pins, which the check above does not list.
  if {$session eq "scan"} {
    set limit [expr {[setting SCAN_SLEW_LIMIT 1.5] * $::share}]
    foreach pin [get_pins -quiet */SCE] {
      if {[get_property $pin slew_max] <= $limit} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set term [$inst findITerm SCE]
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock] == 0} {
          set driver [[$other getInst] getName]
          if {$driver ni $drivers} { lappend drivers $driver }
        }
      }
    }
  }
  set channel [open $out.$::env(SESSION_MODE) w]
  foreach driver $drivers { puts $channel $driver }
  close $channel
  puts "ROW $::env(SESSION_MODE) [llength $drivers]"
  exit 0
}

# EVERY MODE
set jobs {}
foreach {mode sdc} $modes {
  lappend jobs [list SESSION_MODE $mode]
}

# SCAN TREES
# scan_en and scan_mode are constants in both modes, so their trees show no slew there. With
# SLEW_ECO_SCAN set, a session of the functional mode with their case analysis lifted lists the
# drivers of those trees too, and of every SCE pin over SHARE of Liberty's 1.5 ns (release 2.1 of
# the eight-entry pending list: 10 SCE pins at 1.53 ns, which both extractions read alike).
if {[setting SLEW_ECO_SCAN ""] ne ""} {
  lappend jobs [list SESSION_MODE scan]
}
set all {}
foreach row [run_sessions [info script] $jobs] {
  lassign $row mode count
  set channel [open $out.$mode]
  set drivers [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength [lsearch -all -inline -not -exact $drivers ""]] != $count} {
    puts "ERROR: the $mode session listed $count drivers, and $out.$mode holds [llength $drivers]"
    exit 2
  }
  puts "slew_violators: $mode, $count drivers over [expr {round($share * 100)}]% of a limit"
  foreach driver $drivers {
    if {$driver ne "" && $driver ni $all} { lappend all $driver }
  }
}
set channel [open $out w]
foreach driver $all { puts $channel $driver }
close $channel
puts "slew_violators: [llength $all] drivers written to $out"
