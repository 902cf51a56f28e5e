source [file join [file dirname [info script]] layout_session.tcl]

# LIMITS
set corner ss_100C_1v60
set planned_macros 9
set cell_limit 2
set reach_limit 100.0

# Port 0 of the partial-minicell store and of the page pool only writes, so synthesis leaves
# its dout pins open.
set write_only {u_pms 0 u_pool 0}

# TIMING
# Slack is read with the OCV derates of the functional constraints. The final layout is timed
# only on its extracted wires.
if {$layout_db eq "" && [setting SPEF_SS ""] eq ""} {
  puts "ERROR: no SPEF for $corner, so the final layout cannot be timed"
  exit 2
}
read_corner $corner [setting SDC_FUNC constraints/func.sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_term {pin} {
  [sta::sta_to_db_inst [$pin instance]] findITerm [get_name $pin]
}

proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} { return $pin }
  }
  error "[get_full_name $cell] has no pin $name"
}

# Worst path through one dout pin: {slack cells reach data clocks}, or an empty list. Cells are
# the instances between the pin and the register, and reach is the Manhattan distance in um from
# the pin to the register's D pin. Data is the delay from the macro clock pin to D. Clocks is the
# slack that the path would have with no data delay, which moves with the two clock latencies.
proc read_path {dout_pin port} {
  set paths [find_timing_paths -through $dout_pin -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }

  # Everything is taken from the path before any pin is queried, which can free the path.
  set path_end [lindex $paths 0]
  set slack [get_property $path_end slack]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set pins [[$path_end path] pins]
  set end_pin [get_property $path_end endpoint]

  set first [lsearch -exact $pins $dout_pin]
  set last [lsearch -exact $pins $end_pin]
  if {$first > $last} {
    lassign [list $last $first] first last
  }
  set cells {}
  foreach pin [lrange $pins [expr {$first + 1}] [expr {$last - 1}]] {
    set name [get_full_name [$pin instance]]
    if {$name ni $cells} { lappend cells $name }
  }
  lassign [term_center [db_term $dout_pin]] start_x start_y
  lassign [term_center [db_term $end_pin]] end_x end_y
  set reach [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($::dbu)}]
  set data [expr {$arrival - [get_property [clock_pin [$dout_pin instance] clk$port] arrival_max_fall]}]
  list $slack [llength $cells] $reach $data [expr {$slack + $data}]
}

# EVERY READ PORT
# The pins are taken from their instance, since the flattened names hold brackets. Every loaded
# dout pin is timed, so that a register placed away from its pin is found even when its path
# is not the port's worst.
set rows {}
set macros 0
foreach cell [get_cells -hierarchical *] {
  if {![is_macro $cell]} continue
  incr macros
  regsub {\.u_ram\.u_macro$} [get_full_name $cell] {} macro
  regexp {^[^.]+} $macro store
  foreach port {0 1} {
    set loaded {}
    foreach pin [get_pins -of_objects $cell] {
      if {![string match "dout$port\\\[*" [get_name $pin]]} continue
      set net [[db_term $pin] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend loaded $pin }
    }
    if {![llength $loaded]} {
      if {[dict exists $write_only $store] && [dict get $write_only $store] == $port} {
        lappend rows [list $macro $port - - - - - - - "write only"]
      } else {
        lappend rows [list $macro $port - - - - - - - "FAIL dout open"]
      }
      continue
    }

    set worst {}
    set most_cells 0
    set farthest 0.0
    set missing 0
    foreach pin $loaded {
      set found [read_path $pin $port]
      if {![llength $found]} {
        incr missing
        continue
      }
      lassign $found slack cells reach data clocks
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_name $pin] $cells $data $clocks]
      }
      set most_cells [expr {max($most_cells, $cells)}]
      set farthest [expr {max($farthest, $reach)}]
    }
    if {![llength $worst]} {
      lappend rows [list $macro $port - - - - - - - "FAIL no path"]
      continue
    }
    lassign $worst slack pin cells data clocks
    set faults {}
    if {$missing} { lappend faults "$missing pins without a path" }
    if {$slack < 0} { lappend faults slack }
    if {$most_cells > $cell_limit} { lappend faults cells }
    if {$farthest > $reach_limit} { lappend faults reach }
    set result [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "pass"}]
    lappend rows [list $macro $port [format %.3f $slack] $pin $cells [format %.3f $data] [format %.3f $clocks] \
      $most_cells [format %.1f $farthest] $result]
  }
}

# TABLE
set misses 0
set columns "%-16s %4s %8s  %-10s %5s %7s %7s %10s %9s  %s"
puts [format $columns macro port slack "worst pin" cells data clocks "most cells" "reach um" result]
foreach row $rows {
  if {[string match FAIL* [lindex $row end]]} { incr misses }
  puts [format $columns {*}$row]
}
set slacks [lsort -real [lmap row $rows { if {[lindex $row 2] eq "-"} continue; lindex $row 2 }]]
puts [format "Worst setup slack in ns of each SRAM read port, func mode at %s. On that path: the cells\
between dout pin and register, the delay in ns from the macro clock pin to D, and the slack with\
no data delay, which the clock latencies set. Every loaded dout pin must reach its register through at most %d\
cells and within %.0f um. Worst read %s ns." \
  $corner $cell_limit $reach_limit [expr {[llength $slacks] ? [lindex $slacks 0] : "-"}]]
if {$macros != $planned_macros} {
  puts "sram_reads: $macros macros, $planned_macros planned"
  exit 1
}
if {$misses} {
  puts "sram_reads: $misses of [llength $rows] read ports missed"
  exit 1
}
puts "sram_reads: pass"
