source [file join [file dirname [info script]] layout_session.tcl]

set limit_percent 8.0

read_layout

# CELLS
# Hold buffers are recognised by the name hold<N> that repair_timing -hold gives them. Delay
# cells under other names are counted apart, to show a buffer that came in some other way.
# Macros and cells without signal pins (fill, decap, taps) are not standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set other_delay_count 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master_areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_areas $name]} {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set signal_pins [lsearch -all -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {[$master isBlock] || ![llength $signal_pins]} {
      set area 0.0
    }
    dict set master_areas $name $area
  }
  set area [dict get $master_areas $name]
  if {$area == 0} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  } elseif {[string match *__dly* $name]} {
    incr other_delay_count
  }
}

if {$cell_area == 0} {
  puts "hold_buffers: no standard cells in $layout_def"
  exit 2
}
set share [expr {100.0 * $hold_area / $cell_area}]
set result [expr {$share < $limit_percent ? "pass" : "FAIL"}]

# TABLE
puts [format "%-28s %14s" "standard-cell area (um2)" [format %.1f $cell_area]]
puts [format "%-28s %14d" "hold buffers (hold<N>)" $hold_count]
puts [format "%-28s %14s" "hold buffer area (um2)" [format %.1f $hold_area]]
puts [format "%-28s %14s" "share" [format "%.2f %%" $share]]
puts [format "%-28s %14s" "limit" [format "under %.0f %%" $limit_percent]]
puts [format "%-28s %14s" "result" $result]
dict for {name count} $hold_masters {
  puts "  $count x $name"
}
if {$other_delay_count} {
  puts "note: $other_delay_count delay cells carry other names and are not counted"
}
if {$result ne "pass"} {
  exit 1
}
