source [file join [file dirname [info script]] layout_session.tcl]

# TARGETS
# Insertion delay at ss for each domain, in ns. The specification sets it to balance with the
# neighbours' trees but gives no tolerance, so we take the 0.15 ns that the scheduled offsets get.
set insertion_targets [dict create clk_core 3.5 clk_cell 3.0 clk_pkt 3.0 clk_ring 3.0]
set insertion_tolerance 0.15
set insertion_corner ss_100C_1v60
set skew_limit 0.6

# ONE CORNER
# Remove the OCV derates, so that the figures are the tree's own latency.
if {[info exists ::env(SESSION_CORNER)]} {
  read_corner $::env(SESSION_CORNER) [setting SDC_FUNC constraints/func.sdc]
  unset_timing_derate
  foreach clock [dict keys $insertion_targets] {
    set latencies [register_latencies $clock]
    if {![llength $latencies]} {
      puts "ROW $::env(SESSION_CORNER) $clock 0 0 0 0"
      continue
    }
    puts [format "ROW %s %s %d %.4f %.4f %.4f" $::env(SESSION_CORNER) $clock [llength $latencies] [mean $latencies] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
  }
  exit 0
}

# ALL CORNERS
set jobs [lmap corner [dict keys $corners] { list SESSION_CORNER $corner }]
set rows [run_sessions [info script] $jobs]

set misses 0
puts [format "%-9s %-13s %6s %7s %7s %7s %6s %7s %7s  %s" \
  domain corner regs mean min max skew target delta result]
set figures [dict create]
foreach row $rows {
  dict set figures [lindex $row 0] [lindex $row 1] [lrange $row 2 end]
}
foreach corner [dict keys $corners] {
  foreach clock [dict keys $insertion_targets] {
    lassign [dict get $figures $corner $clock] count mean_latency min_latency max_latency
    set skew [expr {$max_latency - $min_latency}]
    set target "-"
    set delta "-"
    set result pass
    if {$count == 0} {
      set result "FAIL no registers"
    } else {
      if {$skew > $skew_limit} {
        set result "FAIL skew"
      }
      if {$corner eq $insertion_corner} {
        set target [dict get $insertion_targets $clock]
        set delta [format %+.3f [expr {$mean_latency - $target}]]
        if {abs($delta) > $insertion_tolerance} {
          set result [expr {$result eq "pass" ? "FAIL insertion" : "$result, insertion"}]
        }
        set target [format %.2f $target]
      }
    }
    if {$result ne "pass"} {
      incr misses
    }
    puts [format "%-9s %-13s %6d %7.3f %7.3f %7.3f %6.3f %7s %7s  %s" \
      $clock $corner $count $mean_latency $min_latency $max_latency $skew $target $delta $result]
  }
}
puts "Latency in ns at register clock pins, SRAM clock pins aside, without OCV derates. Skew at most\
$skew_limit ns at every corner. Insertion target at $insertion_corner within +/- $insertion_tolerance ns,\
the tolerance of the scheduled offsets, since the specification gives none."
foreach note $session_notes {
  puts $note
}
if {$misses} {
  puts "clock_tree: $misses of [llength $rows] rows missed"
  exit 1
}
puts "clock_tree: pass"
