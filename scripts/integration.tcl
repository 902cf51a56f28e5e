source [file join [file dirname [info script]] layout_session.tcl]

# INTERFACES
# scan_en and scan_mode are held by case analysis in both modes and carry no timing.
set clocks {clk_core clk_cell clk_pkt clk_ring}
set interfaces {
  cell_in  input  {cell_in_valid cell_in_data[*] cell_in_soc cell_in_conn[*] cell_out_ready}
  cell_out output {cell_in_ready cell_out_valid cell_out_data[*] cell_out_soc cell_out_conn[*]}
  pkt_in   input  {pkt_in_valid pkt_in_data[*] pkt_in_sop pkt_in_eop pkt_in_odd pkt_out_ready}
  pkt_out  output {pkt_in_ready pkt_out_valid pkt_out_data[*] pkt_out_sop pkt_out_eop pkt_out_odd}
  ring_in  input  {ring_in_valid ring_in_sof ring_in_data[*]}
  ring_out output {ring_out_valid ring_out_sof ring_out_data[*]}
  scan_in  input  {scan_in[*]}
  scan_out output {scan_out[*]}
  resets   input  {rst_core_n rst_cell_n rst_pkt_n rst_ring_n}
}
set sessions {
  func ss_100C_1v60 max
  func ff_n40C_1v95 min
  shift ss_100C_1v60 max
  shift ff_n40C_1v95 min
}

# ONE SESSION
# Read the wires and set clock_tree_built before the constraints. The port delays count from a
# register near the mean clock arrival, which the constraints find as they are read.
if {[info exists ::env(SESSION_MODE)]} {
  set mode $::env(SESSION_MODE)
  set corner $::env(SESSION_CORNER)
  set delay $::env(SESSION_DELAY)
  lassign [dict get $corners $corner] cell_lib spef_variable
  read_liberty $cell_lib
  foreach lib $macro_libs {
    require_file $lib
    read_liberty $lib
  }
  read_layout
  set spef [setting $spef_variable ""]
  if {$spef eq ""} {
    puts "integration: no SPEF for $corner"
    exit 2
  }
  require_file $spef
  read_spef $spef
  set sdc [dict get [setting MODES "func constraints/func.sdc"] $mode]
  require_file $sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Port slack with the OCV derates, clock latency without them, as in the insertion figures.
  foreach {name direction patterns} $interfaces {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts [list ROW port $mode $corner $name $direction - - -]
      continue
    }
    set path [lindex $paths 0]
    puts [list ROW port $mode $corner $name $direction [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  unset_timing_derate
  foreach clock $clocks {
    set latencies [register_latencies $clock]
    if {![llength $latencies]} {
      puts [list ROW clock $mode $corner $clock 0 - - -]
      continue
    }
    puts [list ROW clock $mode $corner $clock [llength $latencies] [format %.3f [mean $latencies]] \
      [format %.3f [tcl::mathfunc::min {*}$latencies]] [format %.3f [tcl::mathfunc::max {*}$latencies]]]
  }
  exit 0
}

# ALL SESSIONS
set jobs [lmap {mode corner delay} $sessions { list SESSION_MODE $mode SESSION_CORNER $corner SESSION_DELAY $delay }]
set rows [run_sessions [info script] $jobs]
set out_file [setting INTEGRATION_TIMING $checks_dir/integration_timing.txt]
file mkdir [file dirname $out_file]
set out [open $out_file w]
foreach row $rows {
  puts $out [join $row \t]
}
foreach note $session_notes {
  puts $out "note\t[string range $note 6 end]"
}
close $out
puts "integration: [llength $rows] rows written to $out_file"
