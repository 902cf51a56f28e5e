source flow/setup.tcl
set source_db $::env(SLEW_ECO_IN)
read_db $source_db
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
use_rc max
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
set block [ord::get_db_block]
set work_dir $build_dir/slew_eco
file mkdir $work_dir

# EXTRACTION FOR THE LIST
# The DEF and the maximum-RC SPEF of this round's layout, which scripts/slew_violators.tcl reads.
if {$::env(SLEW_ECO_STEP) eq "extract"} {
  write_def $work_dir/layout.def
  write_extracted_spef max $work_dir/layout.def $work_dir/layout_ss.spef
  if {[info exists ::env(CLOCK_PIN_SLEW_PS)] && $::env(CLOCK_PIN_SLEW_PS) ne ""} {
    write_extracted_spef nom $work_dir/layout.def $work_dir/layout_tt.spef
  }
  exit 0
}

# SIZING
# The driver of each listed net is sized one step up, which adds no cell; its neighbours are
# legalized around it and the touched nets routed again. Clock and reset tree cells keep their
# size, since their nets are dont_touch.
set channel [open $::env(SLEW_ECO_LIST)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set grown 0
set kept {}
foreach name $names {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "slew_eco: no instance $name" }
  set master [[$inst getMaster] getName]
  set bigger ""
  if {![$inst isDoNotTouch] && [regexp {^(.*)_([0-9]+)$} $master -> base size]} {
    foreach candidate {2 4 6 8 12 16} {
      if {$candidate > $size && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
        set bigger ${base}_$candidate
        break
      }
    }
  }
  if {$bigger eq ""} {
    lappend kept "$name ($master)"
    lappend kept_cells $inst
    continue
  }
  lappend resized [list $inst $bigger]
}
remove_fillers
global_route -start_incremental
foreach entry [expr {[info exists resized] ? $resized : {}}] {
  lassign $entry inst bigger
  replace_cell [$inst getName] $bigger
  incr grown
}

# SPLITTING
# With SLEW_ECO_SPLIT set, a listed driver that is already at its largest size keeps its nearer
# loads, and a buffer at the centroid of the farther half drives the rest. Releases 1.1 to 2.0
# leave such drivers as they are.
set split 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(SLEW_ECO_SPLIT)] && $::env(SLEW_ECO_SPLIT)} {
  foreach inst [expr {[info exists kept_cells] ? $kept_cells : {}}] {
    if {[$inst isDoNotTouch]} continue
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { set output $term }
    }
    if {$output eq ""} continue
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $term]
    }
    if {![llength $loads]} continue
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {([llength $loads] - 1) / 2}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far])}]
    if {[llength $far] == 1} {
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    set pins [lmap load $far {
      set term [lindex $load 3]
      get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]/[[$term getMTerm] getName]]
    }]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_split -net_name slew_split
    incr split
  }
}
# CLOCK GATE COPIES
# With CLOCK_PIN_SLEW_PS set (release 2.1), the list also names each clock gate that drives a
# register clock pin over that slew at tt (scripts/clock_pin_slew.tcl; the sign-off allows
# 150 ps). Such a gate is at its largest size and dont_touch, so it gets a copy with the same
# inputs at the centroid of the farther half of its registers, which then hang on the copy. The
# copy and its net are dont_touch, as the clock structure's cells are.
set copied 0
if {[info exists ::env(CLOCK_PIN_SLEW_PS)] && $::env(CLOCK_PIN_SLEW_PS) ne ""} {
  foreach inst [expr {[info exists kept_cells] ? $kept_cells : {}}] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] driver_x driver_y
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      lassign [[$term getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $term]
    }
    if {[llength $loads] < 2} continue
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]))}]
    set index 0
    while {[$block findInst [$inst getName]_copy_$index] ne "NULL"} { incr index }
    set copy [odb::dbInst_create $block $master [$inst getName]_copy_$index]
    # The tree's nets are dont_touch, which the connections lift for the moment.
    foreach pin {CLK GATE SCE} {
      set input [[$inst findITerm $pin] getNet]
      if {$input eq "NULL"} continue
      set held [$input isDoNotTouch]
      $input setDoNotTouch 0
      [$copy findITerm $pin] connect $input
      $input setDoNotTouch $held
    }
    set copy_net [odb::dbNet_create $block [$net getName]_copy_$index]
    $copy_net setSigType [$net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load $far {
      set term [lindex $load 3]
      $term disconnect
      $term connect $copy_net
    }
    $net setDoNotTouch $held
    $copy setOrient [$inst getOrient]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    $copy_net setDoNotTouch 1
    puts "slew_eco: [$inst getName] copied for [llength $far] of its [llength $loads] registers"
    incr copied
  }
  global_connect
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
puts "slew_eco: $grown drivers sized up and $split nets split, [llength $kept] left as they are (at their largest size or dont_touch), such as [join [lrange $kept 0 4] {, }]"
puts "slew_eco: $copied clock gates copied"

# FILL
# The sized cells took fill sites, and the gaps they left are filled again.
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build_dir/slew_eco.odb
