set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# The synchronizers' first stages (stage_meta) keep their plain flops, because their output
# must reach the second stage alone.
if {$scan_step eq "swap"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> kind]} continue
    if {[string match "*stage_meta*" [$inst getName]]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName] ($master_name)"
    }

    # The twin has two pins more, so a new instance takes the flop's nets, name and region.
    set name [$inst getName]
    set region [$inst getRegion]
    set twin [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    if {$region ne "NULL"} { $region addInst $twin }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# STITCH
# Each chain stays inside one clock domain. A domain's flops are cut into bands of equal count
# from south to north, and each band is walked from west (scan_in) to east (scan_out) in narrow
# columns, up one and down the next.
if {$scan_step eq "stitch"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_width [expr {25 * $dbu}]
  set chain 0
  foreach {clock_name count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![string match "sky130_fd_sc_hd__sdf*" [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set keyed {}
      foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set column [expr {$x / $column_width}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $inst]
      }
      set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

      # Chain from scan_in to scan_out
      # The tie cell that held scan_out low before stitching is removed.
      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
          $q connect $net
        }
      }
      set port [$block findBTerm "scan_out\[$chain\]"]
      set old_net [$port getNet]
      foreach term [$old_net getITerms] {
        set driver [$term getInst]
        $term disconnect
        if {[[$driver getMaster] getName] eq $tie_master} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} { set used 1 }
          }
          if {!$used} { odb::dbInst_destroy $driver }
        }
      }
      $port disconnect
      odb::dbNet_destroy $old_net
      $port connect $net
      puts "scan: chain $chain on $clock_name, [llength $order] flops"
      incr chain
    }
  }
}
