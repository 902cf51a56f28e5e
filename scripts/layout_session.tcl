# SETTINGS FROM THE ENVIRONMENT
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_lef_dir $::env(FLOW_HOME)/platforms/sky130hd/lef
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set layout_def [setting LAYOUT_DEF build/amux/final/amux.def]
set layout_db [setting LAYOUT_DB ""]
set estimate [setting ESTIMATE ""]
set layout_lefs [setting LAYOUT_LEFS [list \
  $platform_lef_dir/sky130_fd_sc_hd.tlef \
  $platform_lef_dir/sky130_fd_sc_hd_merged.lef \
  $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]]
set macro_libs [setting MACRO_LIBS $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set checks_dir [setting CHECKS_DIR build/checks]

# CORNERS
# The SRAM has a typical view only, which every corner reads.
set corners [dict create \
  ss_100C_1v60 [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib SPEF_SS] \
  tt_025C_1v80 [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib SPEF_TT] \
  ff_n40C_1v95 [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib SPEF_FF]]

set corner_rc [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]

proc require_file {path} {
  if {![file readable $path]} {
    puts "ERROR: cannot read $path"
    exit 2
  }
}

# An earlier stage is read from the layout tool's database, since its DEF lacks the global
# route, and its parasitics are estimated.
proc read_layout {} {
  if {$::layout_db ne ""} {
    require_file $::layout_db
    read_db $::layout_db
    return
  }
  foreach lef $::layout_lefs {
    require_file $lef
    read_lef $lef
  }
  require_file $::layout_def
  read_def $::layout_def
}

# TIMING SESSION
# One corner and one mode per session, with propagated clocks. Returns the SPEF that was read,
# or an empty string.
proc read_corner {corner sdc} {
  lassign [dict get $::corners $corner] cell_lib spef_variable
  read_liberty $cell_lib
  foreach lib $::macro_libs {
    require_file $lib
    read_liberty $lib
  }
  read_layout
  require_file $sdc
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set spef [setting $spef_variable ""]
  if {$::estimate eq "extraction"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre
    require_file $rules
    extract_parasitics -ext_model_file $rules

    # The timer takes the extraction through a SPEF, as in the final stage.
    file mkdir $::checks_dir
    set spef $::checks_dir/[file rootname [file tail $::layout_db]]_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "note: parasitics of $corner extracted from the routed wires of the database"
  } elseif {$::estimate ne ""} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre
    require_file $rules
    set_extraction_rules_file -flow $rules
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    estimate_parasitics -$::estimate
    puts "note: parasitics of $corner estimated from the $::estimate, not extracted"
  } elseif {$spef ne ""} {
    require_file $spef
    read_spef $spef
    set annotation [with_output_to_variable report_parasitic_annotation]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing] && $missing > 0} {
      puts "note: $missing drivers have no parasitics in $spef"
    }
  } else {
    puts "note: no SPEF for $corner, so wires carry no parasitics"
  }
  return $spef
}

# A macro is a cell of LEF class BLOCK. The SRAM's Liberty does not mark it as a macro.
proc is_macro {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Macros are the scheduled sinks, so they never count as registers of a domain.
proc register_latencies {clock} {
  set latencies {}
  if {[get_clocks -quiet $clock] eq ""} {
    return {}
  }
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro [$pin instance]]} {
      continue
    }
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SESSIONS
# Run the calling script again in one session per job ({variable value ...}) and return the
# lines that the sessions print behind "ROW". Their notes are kept in session_notes. A session
# that fails, or prints no row, ends the check.
set session_notes {}

proc run_sessions {script jobs} {
  file mkdir $::checks_dir/logs
  set rows {}
  foreach job $jobs {
    dict for {name value} $job {
      set ::env($name) $value
    }
    set log $::checks_dir/logs/[file rootname [file tail $script]]_[join [dict values $job] _].log
    set failed [catch {exec [info nameofexecutable] -threads 4 -exit -no_init $script >& $log} message]
    dict for {name value} $job {
      unset ::env($name)
    }
    set found 0
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[string match "ROW *" $line]} {
        lappend rows [lrange $line 1 end]
        incr found
      } elseif {[string match "note: *" $line] && $line ni $::session_notes} {
        lappend ::session_notes $line
      }
    }
    close $channel
    if {$failed || !$found} {
      puts "ERROR: the session for {$job} failed, see $log"
      puts [exec tail -n 5 $log]
      exit 2
    }
  }
  return $rows
}
