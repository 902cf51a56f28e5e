# FLOORPLAN AND SCAN TARGETS
# scripts/check_floorplan.tcl reads these lines as text, so keep each value alone on its line
# with no trailing comment.
set target_utilization 0.45
set strip_aspect 5.0
set edge_clearance 41.4
set macro_channel 60.72
set lane_height 100.0
set macro_halo 5.0
set top_edge_pitch 6.9
set top_edge_offset 0.8
set scan_chains {clk_core 7 clk_cell 1 clk_pkt 1 clk_ring 1}
set signal_layers met1-met4
set clock_layers met3-met4
set supply_layer met5

# HOOKS
# Steps that need options of one layout tool only are procedures in the file that LAYOUT_HOOKS
# names, so that this folder stays portable.
source $::env(LAYOUT_HOOKS)

# PATHS
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# VIEWS
# The SRAM LEF and Liberty and the cell LEF are run-time copies from the Makefile. The SRAM LEF
# has antenna gate areas added on the inputs, and its Liberty drops the 0.04 ns slew limit on
# address and mask pins. The cell LEF turns the first SET_B port of sdfstp into an obstruction.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $build_dir/views/sky130_fd_sc_hd_merged.lef
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib

# CORNERS
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
set corner_rc {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit_dir/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $sram_lib
}

# CELLS
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__dlclkp_*
}
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1

# Keep a free site on each side of conb_1, which breaks npc.2 beside some cells.
set padded_masters [list $tie_master]
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# PARASITICS
# Wire estimates use sky130A's extraction rules, max for setup work and min for hold work.
# The platform's setRC.tcl is still sourced for the via resistances, which the rules lack.
# With PLATFORM_DIR set, its wire values leave the rules in force.
set ::env(PLATFORM_DIR) $platform_dir
proc use_rc {rc} {
  global rc_rules_dir platform_dir
  set_extraction_rules_file -flow $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
  source $platform_dir/setRC.tcl
}

# EXTRACTION SETUP
# EXTRACTION_SETUP is "release" (the default, as releases 1.1 to 2.0 were built) or "correlated".
# Under "correlated" the SPEF files come from OpenROAD's own extractor on the stage's DEF, which
# is how sign-off extracts. The layout tool's extractor reads a wire that runs along a wire of
# another layer, above it or beside it, lighter than sign-off (up to 27% on release 2.0), and
# none of its extract_parasitics options changes that (runs/extraction.rst).
set extraction_setup [expr {[info exists ::env(EXTRACTION_SETUP)] ? $::env(EXTRACTION_SETUP) : "release"}]
if {$extraction_setup ni {release correlated}} {
  error "EXTRACTION_SETUP is $extraction_setup, and must be release or correlated"
}
set extraction_dir $build_dir/extraction

# The LEF gives the cuts no resistance, which OpenROAD's extractor would then take as zero. These
# are the typical values per cut in ohms from the kit's Magic technology file (extract section).
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Writes the SPEF of the current layout with the rules of rc (min, nom or max). Under "correlated"
# def must be a DEF of that layout.
proc write_extracted_spef {rc def spef} {
  global extraction_setup extraction_dir rc_rules_dir tech_lef cell_lef sram_lef cut_resistances
  set rules $rc_rules_dir/rules.openrcx.sky130A.$rc.calibre
  if {$extraction_setup eq "release"} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    return
  }
  file mkdir $extraction_dir
  set name [file rootname [file tail $spef]]
  set script $extraction_dir/$name.tcl
  set channel [open $script w]
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    puts $channel [list read_lef $lef]
  }
  puts $channel [list read_def $def]
  foreach {layer ohms} $cut_resistances {
    puts $channel "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $channel [list extract_parasitics -ext_model_file $rules]
  puts $channel [list write_spef $spef]
  close $channel
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -threads 4 -no_splash -no_init -exit $script >& $extraction_dir/$name.log}]} {
    error "extraction of $def for $spef failed, see $extraction_dir/$name.log"
  }
  puts "extraction: $spef from $def by OpenROAD with the $rc rules"
}

# CONSTRAINTS
# Shift mode times every input from 0 ns, below the 0.4 ns minimum of the functional cell
# interface. The stages read the functional constraints with those inputs from 0 ns as well, so
# that hold repair covers both modes.
# FUNC_SDC names the functional constraints; the 100 MHz grade gives its own.
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
proc read_constraints {} {
  read_sdc $::func_sdc
  set inputs [get_ports {cell_in_valid cell_in_data[*] cell_in_soc cell_in_conn[*] cell_out_ready}]
  set_input_delay {*}[at_mean_arrival clk_cell] -min 0.0 $inputs
}

# HAND-PLACED CELLS
# The clock and reset stages place their cells at their loads (a leaf or gate at its registers'
# centroid, a tap or repeater on its line) and legalize them all at once. In a crowded spot a few
# of them end up far away: in release-1.1c a reset leaf stood 446 um from its three registers and
# a clock gate 90 um from its eight. Each cell more than limit um from its place is set back there
# and legalized again with every other cell held, which found a free site within a few um.
# placements holds {instance x y}, in dbu.
proc settle_cells {placements limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  set before 0.0
  foreach entry $placements {
    lassign $entry inst x y
    lassign [$inst getLocation] at_x at_y
    set distance [expr {(abs($at_x - $x) + abs($at_y - $y)) / double($dbu)}]
    set before [expr {max($before, $distance)}]
    if {$distance > $limit} { lappend far $entry }
  }
  if {[llength $far]} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    foreach entry $far {
      lassign $entry inst x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
  }
  set after 0.0
  foreach entry $placements {
    lassign $entry inst x y
    lassign [$inst getLocation] at_x at_y
    set after [expr {max($after, (abs($at_x - $x) + abs($at_y - $y)) / double($dbu))}]
  }
  puts [format "settle: %d of %d cells over %.0f um from their places (up to %.1f um) set back; now up to %.1f um" \
    [llength $far] [llength $placements] $limit $before $after]
  return $after
}
