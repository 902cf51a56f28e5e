set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# FLOW SETTINGS
# Only plain "set name value" lines of flow/setup.tcl are read.
set settings {}
set handle [open flow/setup.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set (\w+) (.+)$} $line -> name value]} {
    dict set settings $name [string trim $value "{}"]
  }
}
close $handle
set utilization [dict get $settings target_utilization]
set clearance [dict get $settings edge_clearance]
set channel [dict get $settings macro_channel]
set halo [dict get $settings macro_halo]
check {$utilization >= 0.43 && $utilization <= 0.47} "flow utilization target $utilization is about 0.45"
check {$clearance >= 40} "flow edge clearance $clearance um >= 40"
check {$channel >= 60} "flow macro channel $channel um >= 60"
check {[dict get $settings top_edge_pitch] == 6.9 && [dict get $settings top_edge_offset] == 0.8} \
  "flow macro top edges at 0.8 um above a multiple of 6.9 um"
check {[dict get $settings scan_chains] eq {clk_core 7 clk_cell 1 clk_pkt 1 clk_ring 1}} \
  "flow scan chains: 7 in clk_core, 1 each in clk_cell, clk_pkt, clk_ring"
check {[dict get $settings signal_layers] eq "met1-met4" && [dict get $settings supply_layer] eq "met5"} \
  "flow routes signals on met1 to met4 and keeps met5 for supplies"
set handle [open flow/place.tcl]
set place_text [read $handle]
close $handle
check {[string match {*set_routing_layers -signal $signal_layers*} $place_text]} \
  "placement restricts signal routing to the flow's layers"

# DESIGN
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
puts [format "die %.1f x %.1f um" $die_width $die_height]

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. Fill and decap are left out.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} continue
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set placed_utilization [expr {$used / $core_area}]
check {$placed_utilization >= 0.40 && $placed_utilization <= 0.60} \
  [format "utilization %.1f%% within 40%% to 60%% (45%% at the start plus repair)" [expr {100 * $placed_utilization}]]
check {abs($die_width / $die_height - 5.0) < 0.5} [format "outline aspect %.2f is about 5:1" [expr {$die_width / $die_height}]]

# MACROS
set rows {south {} north {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  if {[regexp {^(u_pms|u_pcs)[./]} [$inst getName]]} {
    dict lappend rows south $inst
  } elseif {[regexp {^(u_pool|u_tpl)[./]} [$inst getName]]} {
    dict lappend rows north $inst
  } else {
    check 0 "macro [$inst getName] belongs to a known store"
  }
}
check {[llength [dict get $rows south]] == 4 && [llength [dict get $rows north]] == 5} \
  "four macros of u_pms and u_pcs, five of u_pool and u_tpl"
foreach {row orient} {south MX north R0} {
  set boxes {}
  foreach inst [dict get $rows $row] {
    set box [$inst getBBox]
    check {[$inst getOrient] eq $orient} "[$inst getName] in $orient ([$inst getOrient])"
    set top [expr {[$box yMax] / $dbu}]
    set offset [expr {$top - 6.9 * floor(($top - 0.8) / 6.9 + 0.5)}]
    check {abs($offset - 0.8) < 0.1} [format "[$inst getName] top edge %.2f um sits 0.8 um above a multiple of 6.9 um" $top]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getName]]
  }
  set boxes [lsort -real -index 0 $boxes]
  dict set row_boxes $row $boxes
  check {[lindex $boxes 0 0] - [$die xMin] / $dbu >= 40} [format "$row row %.1f um from the west edge" [lindex $boxes 0 0]]
  check {[$die xMax] / $dbu - [lindex $boxes end 1] >= 40} [format "$row row %.1f um from the east edge" [expr {[$die xMax] / $dbu - [lindex $boxes end 1]}]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    check {$gap >= 60} [format "$row channel $i is %.1f um wide" $gap]
    set middle_x [expr {([lindex $boxes $i 0] + [lindex $boxes [expr {$i - 1}] 1]) / 2 * $dbu}]
    set middle_y [expr {([lindex $boxes $i 2] + [lindex $boxes $i 3]) / 2 * $dbu}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $middle_x && [$box xMax] >= $middle_x && [$box yMin] <= $middle_y && [$box yMax] >= $middle_y} {
        set covered 1
      }
    }
    check $covered "$row channel $i has a placement blockage"
  }
}
set south_top [tcl::mathfunc::max {*}[lmap box [dict get $row_boxes south] {lindex $box 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap box [dict get $row_boxes north] {lindex $box 2}]]
check {$south_top < $north_bottom} "u_pms and u_pcs lie south of u_pool and u_tpl"
set south_order [lmap box [dict get $row_boxes south] {regsub {\.g_ram.*} [lindex $box 4] {}}]
check {$south_order eq {u_pms u_pms u_pcs u_pcs}} "south row from the west: S0 S1 C0 C1 ($south_order)"
set north_order [lmap box [dict get $row_boxes north] {regsub {\.g_ram.*} [lindex $box 4] {}}]
check {$north_order eq {u_pool u_pool u_pool u_pool u_tpl}} "north row from the west: P0 to P3 then T ($north_order)"
check {[lindex [dict get $row_boxes south] end 1] < $die_width / 2 + 100} "south row in the west half"
check {[lindex [dict get $row_boxes north] 0 0] > $die_width / 3} "north row in the east"

# KEEP-OUTS
# No standard cell within the halo of a macro.
set intruders 0
set macro_boxes [concat [dict get $row_boxes south] [dict get $row_boxes north]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro x1 x2 y1 y2
    if {[$box xMax] / $dbu > $x1 - $halo + 0.01 && [$box xMin] / $dbu < $x2 + $halo - 0.01 &&
        [$box yMax] / $dbu > $y1 - $halo + 0.01 && [$box yMin] / $dbu < $y2 + $halo - 0.01} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell inside a macro halo of $halo um ($intruders found)"

# PINS
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] <= [$die yMin]} { return [list bottom [$box xMin] $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list top [$box xMin] $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list left [$box yMin] $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list right [$box yMin] $layer] }
    }
  }
  return [list none 0 none]
}
set s_span [list [lindex [dict get $row_boxes south] 0 0] [lindex [dict get $row_boxes south] 1 1]]
set c_span [list [lindex [dict get $row_boxes south] 2 0] [lindex [dict get $row_boxes south] 3 1]]
set p_span [list [lindex [dict get $row_boxes north] 0 0] [lindex [dict get $row_boxes north] 1 1]]
set rules [list \
  {cell_in_* cell_out_ready} bottom $s_span \
  {cell_out_valid cell_out_soc cell_out_conn* cell_out_data*} bottom $c_span \
  clk_cell bottom [list [lindex $s_span 0] [lindex $c_span 0]] \
  clk_core bottom [list [lindex $c_span 1] [expr {[lindex $c_span 1] + 200}]] \
  {pkt_* clk_pkt} top $p_span \
  {ring_in_* clk_ring rst_* scan_in* scan_en scan_mode} left {} \
  {ring_out_* scan_out*} right {}]
set misplaced {}
set upper_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [pin_side $bterm] side where layer
  if {$layer ni {met1 met2 met3 met4}} { lappend upper_layers $name }
  set found 0
  foreach {patterns want span} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set found 1 }
    }
    if {!$found} continue
    set ok [expr {$side eq $want}]
    if {$ok && $span ne {}} {
      set ok [expr {$where / $dbu >= [lindex $span 0] && $where / $dbu <= [lindex $span 1]}]
    }
    if {!$ok} { lappend misplaced "$name ($side)" }
    break
  }
  if {!$found} { lappend misplaced "$name (no rule)" }
}
check {[llength $misplaced] == 0} "pins by interface and edge ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"
check {[llength $upper_layers] == 0} "signal pins on met1 to met4 ([lrange $upper_layers 0 5])"

# ROUTING LAYERS
# Signal wires, once routed, stay below met5.
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] eq "met5"} { incr high_wires }
  }
}
check {$high_wires == 0} "no signal wire on met5 ($high_wires shapes)"

# SCAN CHAINS
# Each chain is followed from its scan_in port through SCD and Q, across repair buffers, to a
# scan_out port. Its flops' clocks are traced to a clock port through buffers and clock gates.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|bufinv|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {[string match "*clkp*" $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver] || [string match "*inv*" $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}
set want_domains {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_cell clk_pkt clk_ring}
set chains 0
for {set chain 0} {$chain < 10} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "scan_in\[$chain\] exists and is connected"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set domains {}
  set length 0
  set end ""
  set last ""
  set meta 0
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && $length < 100000} {
    set inst [lindex $loads 0 1]
    incr length
    dict incr domains [clock_of $inst]
    if {[string match "*stage_meta*" [$inst getName]]} { incr meta }
    set last $inst
    set q [[$inst findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} { set end [lindex $loads 0 1] }
  set ok [expr {$end eq "scan_out\[$chain\]" && $length > 0}]
  check $ok "chain $chain runs from scan_in\[$chain\] through $length flops to [expr {$end eq {} ? {nowhere} : $end}]"
  check {[dict size $domains] == 1 && [dict keys $domains] eq [lindex $want_domains $chain]} \
    "chain $chain stays in [lindex $want_domains $chain] ([dict keys $domains])"
  check {$meta == 0} "chain $chain holds no synchronizer first stage"
  if {$ok} { incr chains }
}
check {$chains == 10} "ten scan chains ($chains stitched)"

puts [expr {$failures ? "check_floorplan: $failures failures" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
