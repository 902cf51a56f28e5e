source flow/setup.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design amux
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# MACROS BY STORE AND BANK
set stores {u_pms {} u_pcs {} u_pool {} u_tpl {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {^(u_pms|u_pcs|u_pool|u_tpl)[./]} $name -> store]} {
    error "macro $name belongs to no known store"
  }
  set bank 0
  regexp {g_ram\[([0-9]+)\]} $name -> bank
  dict lappend stores $store [list $bank $inst]
}
foreach {store count} {u_pms 2 u_pcs 2 u_pool 4 u_tpl 1} {
  set banks [lsort -integer -index 0 [dict get $stores $store]]
  if {[llength $banks] != $count} {
    error "$store has [llength $banks] macros, $count expected"
  }
  dict set stores $store [lmap entry $banks {lindex $entry 1}]
}
set south_row [concat [dict get $stores u_pms] [dict get $stores u_pcs]]
set north_row [concat [dict get $stores u_pool] [dict get $stores u_tpl]]
set sram [lindex $south_row 0]
set macro_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]

# OUTLINE
# DIE_OUTLINE (width and height in um) has fixed the outline since RTL freeze. Without it the
# strip is sized from the netlist to hold the macros and cells at the target utilization.
set site_width 0.46
set row_height 2.72
set core_margin_x [expr {12 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
if {[info exists ::env(DIE_OUTLINE)] && $::env(DIE_OUTLINE) ne ""} {
  lassign $::env(DIE_OUTLINE) die_width die_height
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set macro_area [expr {9 * $macro_width * $macro_height}]
  set die_area [expr {($macro_area + $cell_area) / $target_utilization}]
  set die_width [expr {sqrt($die_area * $strip_aspect)}]
  set die_height [expr {$die_area / $die_width}]
  puts [format "outline: cells %.0f um2, macros %.0f um2, die %.1f x %.1f um" \
    $cell_area $macro_area $die_width $die_height]
}
set core_width [expr {$site_width * ceil(($die_width - 2 * $core_margin_x) / $site_width)}]
set core_height [expr {$row_height * ceil(($die_height - 2 * $core_margin_y) / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/make_tracks.tcl

# MACRO PLACEMENT
# The south row is mirrored and runs S0 S1 C0 C1 from the west. The north row is upright and
# runs P0 P1 P2 P3 T to the east end. Top edges sit 0.8 um above a multiple of 6.9 um, because
# that grid routed clean.
set pitch [expr {$macro_width + $macro_channel}]
set south_top [expr {$top_edge_pitch * ceil(($lane_height + $macro_height - $top_edge_offset) / $top_edge_pitch) + $top_edge_offset}]
set north_top [expr {$top_edge_pitch * floor(($die_height - $lane_height - $top_edge_offset) / $top_edge_pitch) + $top_edge_offset}]
set south_y [expr {$south_top - $macro_height}]
set north_y [expr {$north_top - $macro_height}]
set x $edge_clearance
foreach inst $south_row {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  set x [expr {$x + $pitch}]
}
set x [expr {$die_width - $edge_clearance - [llength $north_row] * $pitch + $macro_channel}]
foreach inst $north_row {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}
foreach inst [concat $south_row $north_row] {
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Soft blockages keep logic out of the channels between macros and beside the end macros,
# whose mouths would otherwise overflow in global routing. Buffers may still go there.
set spans {}
foreach row [list $south_row $north_row] {
  set boxes [lmap inst $row {$inst getBBox}]
  set first [lindex $boxes 0]
  set last [lindex $boxes end]
  lappend spans [list [[$block getCoreArea] xMin] [$first xMin] [$first yMin] [$first yMax]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set left [lindex $boxes [expr {$i - 1}]]
    set right [lindex $boxes $i]
    lappend spans [list [$left xMax] [$right xMin] [$left yMin] [$left yMax]]
  }
  lappend spans [list [$last xMax] [[$block getCoreArea] xMax] [$last yMin] [$last yMax]]
}
foreach span $spans {
  lassign $span x1 x2 y1 y2
  if {$x2 - $x1 > 14 * $dbu} {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}

# MAC INTERFACE
# The MAC bus sits over P0 and P1 with clk_pkt at the channel between them, above the ingress
# FIFO's entries, which clk_pkt writes and which make up most of its registers. Its trunk thus
# stays within one span each way.
set pkt_left [expr {[[[lindex $north_row 0] getBBox] xMin] / double($dbu)}]
set pkt_right [expr {[[[lindex $north_row 1] getBBox] xMax] / double($dbu)}]
set pkt_middle [expr {([[[lindex $north_row 0] getBBox] xMax] + [[[lindex $north_row 1] getBBox] xMin]) / 2.0 / $dbu}]

# UNIT REGIONS
# Hold the ring node's clk_ring registers in the west beside the ring input, so that the ring
# tree stays short and ring_out crosses the strip on buffers alone. Hold the packet port
# registers in the north lane under their pins. Left free, the placer drew both towards the
# middle of the strip.
set core [$block getCoreArea]
set halo_dbu [expr {int($macro_halo * $dbu)}]
set ring_box [list [$core xMin] [expr {int($south_top * $dbu) + $halo_dbu}] \
  [expr {int(700 * $dbu)}] [$core yMax]]
set packet_box [list [expr {int(($pkt_left - 100) * $dbu)}] \
  [expr {int($north_top * $dbu) + $halo_dbu}] [expr {int(($pkt_right + 100) * $dbu)}] [$core yMax]]

# Hold the configuration bus in the center band at the west end of the north row, between the
# extractor and the matcher. Left at x 1.2 to 1.4 mm, its reads of the matcher's port table
# missed setup by up to 3.6 ns at placement.
set band_y1 [expr {int($south_top * $dbu) + $halo_dbu}]
set band_y2 [expr {int($north_y * $dbu) - $halo_dbu}]
set bus_box [list [expr {[[[lindex $north_row 0] getBBox] xMin] - int(400 * $dbu)}] $band_y1 \
  [expr {[[[lindex $north_row 0] getBBox] xMin] + int(400 * $dbu)}] $band_y2]
set unit_regions [list ring $ring_box {^u_ring_node\.} packet $packet_box {^u_pkt_(rx|tx)\.} \
  bus $bus_box {^u_cfg_bus\.}]

# Hold the bundle multiplexer's input buffer registers in the center band at x 1.4 to 1.7 mm with
# the buffer's data, where release 2.0's layout placed them. In release 2.1's layout of the
# mended RTL the placer drew buffer_len and buffer_bundle 2.9 mm east to the close logic, so that
# their load decision crossed the strip twice (-1.8 ns at placement, -0.56 ns with them held).
if {[info exists ::env(BUNDLE_BUFFER_REGION)] && $::env(BUNDLE_BUFFER_REGION) ne ""} {
  set buffer_box [list [expr {int(1400 * $dbu)}] $band_y1 [expr {int(1700 * $dbu)}] $band_y2]
  lappend unit_regions buffer $buffer_box {^u_bundle_mux\.buffer_}
}

# Hold the packet builder's header registers (the UDP length, the control word's high half and
# base_pipe) in the north lane between x1 and x2 of BUILDER_HEADER_REGION (um), so that the
# length field of release 1.2.1, which an ECO builds from the UDP length into control_high[5:0],
# stays short. Release 1.1's layout of the mended RTL left them 550 um apart, and the ECO moved
# 222 nets against its goal of 118; held at x 4.95 to 5.30 mm it moved 52 (run mends-d).
if {[info exists ::env(BUILDER_HEADER_REGION)] && $::env(BUILDER_HEADER_REGION) ne ""} {
  lassign $::env(BUILDER_HEADER_REGION) header_x1 header_x2
  set header_box [list [expr {int($header_x1 * $dbu)}] [expr {int($north_top * $dbu) + $halo_dbu}] \
    [expr {int($header_x2 * $dbu)}] [$core yMax]]
  lappend unit_regions header $header_box {^u_builder\.(udp_length|control_high|base_pipe)}
}

foreach {name box pattern} $unit_regions {
  set region [odb::dbRegion_create $block unit_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr count
    }
  }
  puts "floorplan: $count registers in the $name region"
}

# ROWS AND TAPS
# Rows stop a halo short of every macro, which keeps cells off the macro pins.
tapcell -distance 14 -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# The ATM bus is south under the stores that serve it and the MAC bus north over P0 and P1.
# Ring and scan inputs are on the west edge, ring and scan outputs on the east edge.
proc span_of {insts} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x1 [[[lindex $insts 0] getBBox] xMin]
  set x2 [[[lindex $insts end] getBBox] xMax]
  return [format "%.2f-%.2f" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
}
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set s1_right [expr {[[[lindex $south_row 1] getBBox] xMax] / double($dbu)}]
set c0_left [expr {[[[lindex $south_row 2] getBBox] xMin] / double($dbu)}]
set c1_right [expr {[[[lindex $south_row 3] getBBox] xMax] / double($dbu)}]

set_io_pin_constraint -region bottom:[span_of [lrange $south_row 0 1]] -group -order \
  -pin_names [ports_like {cell_in_valid cell_in_ready cell_in_soc cell_in_conn[*] cell_in_data[*] cell_out_ready}]
set_io_pin_constraint -region bottom:[span_of [lrange $south_row 2 3]] -group -order \
  -pin_names [ports_like {cell_out_valid cell_out_soc cell_out_conn[*] cell_out_data[*]}]
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" [expr {$s1_right + 10}] [expr {$c0_left - 10}]] \
  -pin_names clk_cell
set_io_pin_constraint -region bottom:[format "%.2f-%.2f" [expr {$c1_right + 10}] [expr {$c1_right + 50}]] \
  -pin_names clk_core
set_io_pin_constraint -region top:[format "%.2f-%.2f" [expr {$pkt_middle - 20}] [expr {$pkt_middle + 20}]] \
  -pin_names clk_pkt
set_io_pin_constraint -region top:[format "%.2f-%.2f" $pkt_left [expr {$pkt_middle - 25}]] -group -order \
  -pin_names [ports_like {pkt_in_valid pkt_in_ready pkt_in_sop pkt_in_eop pkt_in_odd pkt_in_data[*]}]
set_io_pin_constraint -region top:[format "%.2f-%.2f" [expr {$pkt_middle + 25}] $pkt_right] -group -order \
  -pin_names [ports_like {pkt_out_valid pkt_out_ready pkt_out_sop pkt_out_eop pkt_out_odd pkt_out_data[*]}]
set_io_pin_constraint -region left:* -group -order \
  -pin_names [ports_like {ring_in_valid ring_in_sof ring_in_data[*] clk_ring}]
set_io_pin_constraint -region left:* -group -order \
  -pin_names [ports_like {rst_core_n rst_cell_n rst_pkt_n rst_ring_n scan_en scan_mode scan_in[*]}]
set_io_pin_constraint -region right:* -group -order \
  -pin_names [ports_like {ring_out_valid ring_out_sof ring_out_data[*] scan_out[*]}]
# Every layout takes each pin where release 1.1's abstract has it (PIN_SOURCE_LEF), since the
# placer's slots follow the netlist: the mended RTL moved 97 of 142 pins by up to tens of um.
if {[info exists ::env(PIN_SOURCE_LEF)] && $::env(PIN_SOURCE_LEF) ne ""} {
  set channel [open $::env(PIN_SOURCE_LEF)]
  set pin ""
  set layer ""
  set placed_pins 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin [expr {[[ord::get_db_block] findBTerm $name] eq "NULL" ? "" : $name}]
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      # The shape is copied exactly: place_pin centres it, which put half the pins 2 nm off the
      # grid, since the abstract's shapes are 0.485 um tall.
      set bterm [[ord::get_db_block] findBTerm $pin]
      foreach old_pin [$bterm getBPins] { odb::dbBPin_destroy $old_pin }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
      $bpin setPlacementStatus PLACED
      incr placed_pins
      set pin ""
    }
  }
  close $channel
  if {$placed_pins != [llength [[ord::get_db_block] getBTerms]]} {
    error "placed $placed_pins pins from $::env(PIN_SOURCE_LEF), the block has [llength [[ord::get_db_block] getBTerms]]"
  }
  puts "floorplan: $placed_pins pins placed as in $::env(PIN_SOURCE_LEF)"
} else {
  place_pins -hor_layers met3 -ver_layers met2
}

# SCAN FLOPS
set scan_step swap
source flow/scan.tcl

# READ CAPTURE
# A read has only the half cycle after the macro's falling edge, so each read register and the
# cell that drives its D (the enable mux) are placed FIRM beside the dout pin that feeds them,
# the mux in the first row outside the halo and the register in the second or third. Each cell
# keeps the sites of its largest size, so that repair can size it up in place. Registers
# alternate between two rows because a tap every 14 um leaves room for only one of them per
# interval, while the pins are 12 um apart. This follows the scan swap, which widens the flops.
proc largest_width {master} {
  set width [$master getWidth]
  if {[regexp {^(.*)_[0-9]+$} [$master getName] -> base]} {
    foreach size {1 2 4 6 8 12 16} {
      set other [[ord::get_db] findMaster ${base}_$size]
      if {$other ne "NULL"} { set width [expr {max($width, [$other getWidth])}] }
    }
  }
  return $width
}

proc capture_register {net} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} { return $inst }
  }
  return ""
}

# The register two gates behind a net, and the two gates: {register {first second}}, or an
# empty register.
proc capture_two_behind {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set first [$load getInst]
    foreach out [$first getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach next [[$out getNet] getITerms] {
        if {[$next isOutputSignal]} continue
        set second [$next getInst]
        if {[$second findITerm CLK] ne "NULL" || [[$second getMaster] isBlock]} continue
        foreach out2 [$second getITerms] {
          if {![$out2 isOutputSignal] || [$out2 getNet] eq "NULL"} continue
          set register [capture_register [$out2 getNet]]
          if {$register ne ""} { return [list $register [list $first $second]] }
        }
      }
    }
  }
  return [list "" {}]
}

set site_dbu [expr {int(round($site_width * $dbu))}]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free sites nearest a point in one row, searched outwards. Returns the distance moved.
proc place_beside {inst center y} {
  global row_spans taken site_dbu
  set width [[$inst getMaster] getWidth]
  set reserved [largest_width [$inst getMaster]]
  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      foreach span [dict get $row_spans $y] {
        lassign $span x1 x2 orient
        set x [expr {$x1 + (round(($center - $width / 2.0 - $x1) / $site_dbu) + $sign * $step) * $site_dbu}]
        if {$x < $x1 || $x + $reserved > $x2} continue
        set free 1
        foreach used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          if {$x < [lindex $used 1] && $x + $reserved > [lindex $used 0]} {
            set free 0
            break
          }
        }
        if {!$free} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $reserved}]]
        return [expr {abs($x + $width / 2.0 - $center)}]
      }
    }
  }
  error "no free sites for [$inst getName] in the row at [expr {$y / double($::dbu)}] um"
}

set placed 0
set farthest 0.0
set edge_count {}
foreach macro [concat $south_row $north_row] {
  set box [$macro getBBox]
  set outputs {}
  foreach term [$macro getITerms] {
    if {[$term isOutputSignal]} { lappend outputs [list [[$term getBBox] xMin] $term] }
  }
  foreach entry [lsort -integer -index 0 $outputs] {
    set term [lindex $entry 1]
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue

    # Register and mux. At a shorter core period synthesis may build the enable mux of some
    # reads as two gates (a nand2 into a nand2 or an o21ai): these are searched for only where no
    # single cell is found.
    set register [capture_register $net]
    set mux ""
    set gates {}
    if {$register eq ""} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        foreach out [[$load getInst] getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set register [capture_register [$out getNet]]
          if {$register ne ""} {
            set mux [$load getInst]
            break
          }
        }
        if {$register ne ""} break
      }
    }
    if {$register eq ""} {
      lassign [capture_two_behind $net] register gates
    }
    if {$register eq ""} {
      error "no capture register behind [$macro getName]/[[$term getMTerm] getName]"
    }

    # Rows outside the halo on the pin's edge, nearest first
    set pin_box [$term getBBox]
    set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set north [expr {[$pin_box yMax] >= [$box yMax]}]
    set ys {}
    foreach y [dict keys $row_spans] {
      if {$north && $y >= [$box yMax] + $halo_dbu} { lappend ys $y }
      if {!$north && $y + int($row_height * $dbu) <= [$box yMin] - $halo_dbu} { lappend ys $y }
    }
    set ys [lsort -integer {*}[expr {$north ? "-increasing" : "-decreasing"}] $ys]

    dict incr edge_count "$macro $north"
    set register_row [expr {1 + [dict get $edge_count "$macro $north"] % 2}]
    if {[llength $gates]} {
      foreach gate $gates {
        set farthest [expr {max($farthest, [place_beside $gate $center [lindex $ys 0]])}]
        incr placed
        foreach out [$gate getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { [$out getNet] setDoNotTouch 1 }
        }
      }
    } elseif {$mux eq ""} {
      set register_row [expr {$register_row - 1}]
    } else {
      set farthest [expr {max($farthest, [place_beside $mux $center [lindex $ys 0]])}]
      incr placed
    }
    set farthest [expr {max($farthest, [place_beside $register $center [lindex $ys $register_row]])}]
    incr placed

    # Keep repair from buffering the read. The cells cannot be dont_touch, because the scan
    # stitching and the clock tree still connect their SCD and CLK pins.
    $net setDoNotTouch 1
    [[$register findITerm D] getNet] setDoNotTouch 1
  }
}
puts [format "floorplan: %d read capture cells beside their dout pins, at most %.1f um aside" \
  $placed [expr {$farthest / $dbu}]]

# OUTPUT
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
