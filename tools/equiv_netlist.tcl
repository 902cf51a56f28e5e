# The scan outputs are stitched in layout and tied low in the RTL, so they leave the
# netlist that is compared, as they leave the reference.
read_db $::env(EQUIV_DB)
set block [ord::get_db_block]
for {set chain 0} {$chain < 10} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} continue
  $port disconnect
  odb::dbBTerm_destroy $port
}

# CELLS WITHOUT LOGIC
# Tap, fill and decap cells have supply pins only. They are left out here, so that the checker
# drops nothing of its own accord and any instance it does drop stops the run.
set no_logic {}
set no_logic_count 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend no_logic [$master getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $no_logic} {
    incr no_logic_count
  }
}
puts "equiv: $no_logic_count instances without logic pins left out"

# REGISTER COVER
# Every register must lie in the fan-in of a compared point (an output, a macro input or a
# clock gate), or the proof with free registers says nothing about it. scan_en is held at 0,
# so the scan data and enable pins are not followed.
proc is_register {master_name} {
  return [regexp {__(s?df|s?dl|dlx|edf|sdlclkp)} $master_name]
}

set scan_pins {SCD SCE}
set visited_nets [dict create]
set reached [dict create]
set queue {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
    lappend queue [$port getNet]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {sdlclkp} [$master getName]]} {
    if {![$master isBlock]} {
      dict set reached [$inst getName] 1
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}

while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lreplace $queue end end]
  set net_id [$net getId]
  if {[dict exists $visited_nets $net_id]} continue
  dict set visited_nets $net_id 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set sequential [is_register [$master getName]]
    if {$sequential} {
      dict set reached [$inst getName] 1
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {$sequential && [[$input getMTerm] getName] in $scan_pins} continue
      lappend queue [$input getNet]
    }
  }
}

set registers 0
set unreached {}
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} {
    incr registers
    if {![dict exists $reached [$inst getName]]} {
      lappend unreached [$inst getName]
    }
  }
}
puts "equiv: $registers registers and clock gates, [llength $unreached] outside every compared cone"
foreach name [lrange $unreached 0 19] {
  puts "equiv: not covered $name"
}

write_verilog -remove_cells $no_logic $::env(EQUIV_NETLIST)
if {[llength $unreached] > 0} {
  puts "equiv: registers outside every compared cone, so the proof would not cover them"
  exit 1
}
