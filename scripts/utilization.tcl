source [file join [file dirname [info script]] layout_session.tcl]

set planned_percent 45.0

read_layout

# AREAS
# Fill and decap cells only fill the rows, so they are listed but left out of the utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 "fill and decap" 0.0]
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set signal_pins [lsearch -all -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {![llength $signal_pins]} {
      set kind "fill and decap"
    } elseif {[$master isBlock]} {
      set kind macros
    } else {
      set kind cells
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set kinds $name [list $kind $area]
  }
  lassign [dict get $kinds $name] kind area
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0} {
  puts "utilization: no core area in $layout_def"
  exit 2
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

# TABLE
puts [format "%-20s %14s %8s" "" "area (um2)" "of core"]
foreach kind [dict keys $areas] {
  set area [dict get $areas $kind]
  puts [format "%-20s %14.1f %7.2f%%" $kind $area [expr {100.0 * $area / $core_area}]]
}
puts [format "%-20s %14.1f" core $core_area]
puts [format "%-20s %14s %7.2f%%" utilization "" [expr {100.0 * $used / $core_area}]]
puts [format "%-20s %14s %7.2f%%" "starting plan" "" $planned_percent]
puts "Cells, taps and macros over the core. Printed only: no target after routing."
