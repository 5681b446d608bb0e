# SCAN FLOP SWAP
# A scan twin has more pins than its flop, so the master cannot be swapped in place: the instance is made
# again under its own name and takes over the connections and the placement group.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $name]} continue
    set twin [$db findMaster [dict get $::scan_twins $name]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    incr count
  }
  return $count
}

# CLOCK TRACE
# The clock port that reaches a pin through buffers, inverters and the clock gates' CLK input.
proc clock_source {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 32} {
    return ""
  }
  if {[info exists ::clock_of_net($net)]} {
    return $::clock_of_net($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {$source ne "" || ![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$input getMTerm] getName] ne "CLK"} continue
      set found [clock_source $input [expr {$depth + 1}]]
      if {$found in $::clock_ports} {
        set source $found
        break
      }
    }
  }
  set ::clock_of_net($net) $source
  return $source
}

# FREE SCAN PORTS
# Inputs that drive nothing yet, and outputs that are tied off, directly or through buffers, by bit.
proc tied_off {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[string match sg13g2_buf_* $master]} {
      return [tied_off [[$inst findITerm A] getNet]]
    }
  }
  return 0
}

proc free_scan_ports {} {
  set block [ord::get_db_block]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
    set net [$bterm getNet]
    if {$direction eq "in"} {
      set loads [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]}]
      if {[llength $loads] == 0} {
        dict set inputs $bit $bterm
      }
    } elseif {$net eq "NULL" || [tied_off $net]} {
      dict set outputs $bit $bterm
    }
  }
  return [list $inputs $outputs]
}

# The tie cell and buffers that held an output low go once nothing else reads them.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

proc release_output {bterm} {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_unread $net
  }
}

# CHAIN ORDER
# The flops of one clock are cut into strips across the pin edge, one strip a chain. A chain runs away
# from the pin edge through the near half of its strip and back through the far half, in bands that it
# crosses in alternate directions, so both of its ends lie at the pin edge.
proc serpentine {flops reverse} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst along depth
    dict lappend bands [expr {int($depth / $::scan_row_band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$reverse} {
    set keys [lreverse $keys]
  }
  set order {}
  set flip 0
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {$flip} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set flip [expr {!$flip}]
  }
  return $order
}

proc chain_order {flops} {
  set flops [lsort -real -index 1 $flops]
  set middle [expr {[llength $flops] / 2}]
  concat [serpentine [lrange $flops 0 $middle-1] 0] [serpentine [lrange $flops $middle end] 1]
}

# A chain must not end on a synchronizer's first stage or on a flop that already drives a port.
proc unfit_end {inst} {
  if {[regexp $::first_stage_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

proc settle_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![unfit_end [lindex $order $index 0]]} {
      set last [lindex $order $index]
      set order [lreplace $order $index $index]
      return [linsert $order end $last]
    }
  }
  error "no flop of the chain can end it"
}

# STITCHING
# pin_edge is south or west: the edge on which the scan ports lie. The free ports are found before global
# placement, which may buffer the tie nets behind them.
proc stitch_scan_chains {ports pin_edge report_path} {
  set block [ord::get_db_block]
  set scan_en [[$block findBTerm scan_en] getNet]
  set scan_masters [dict values $::scan_twins]

  set domains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "no clock port reaches [$inst getName]"
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$pin_edge eq "south"} {
      dict lappend domains $clock [list $inst $x $y]
    } else {
      dict lappend domains $clock [list $inst $y $x]
    }
  }

  lassign $ports inputs outputs
  set bits [lsort -integer [dict keys $inputs]]
  if {[lsort -integer [dict keys $outputs]] ne $bits || [llength $bits] != $::scan_chain_count} {
    error "expected $::scan_chain_count free scan port pairs, found inputs [dict keys $inputs] and outputs [dict keys $outputs]"
  }

  # Chains go to the clocks by their flop counts, at least one each.
  set chains_of {}
  dict for {clock flops} $domains {
    dict set chains_of $clock 1
  }
  for {set spare [expr {$::scan_chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set best ""
    dict for {clock flops} $domains {
      set load [expr {double([llength $flops]) / [dict get $chains_of $clock]}]
      if {$best eq "" || $load > $best_load} {
        set best $clock
        set best_load $load
      }
    }
    dict incr chains_of $best
  }

  set groups {}
  dict for {clock flops} $domains {
    set flops [lsort -real -index 1 $flops]
    set count [dict get $chains_of $clock]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * [llength $flops] / $count}]
      set last [expr {($part + 1) * [llength $flops] / $count - 1}]
      set members [lrange $flops $first $last]
      set along [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
      lappend groups [list $along $clock $members]
    }
  }

  set ports {}
  foreach bit $bits {
    set box [[dict get $inputs $bit] getBBox]
    if {$pin_edge eq "south"} {
      lappend ports [list [microns [$box xMin]] $bit]
    } else {
      lappend ports [list [microns [$box yMin]] $bit]
    }
  }

  set report [open $report_path w]
  foreach group [lsort -real -index 0 $groups] port [lsort -real -index 0 $ports] {
    lassign $group along clock members
    set bit [lindex $port 1]
    set order [settle_end [chain_order $members]]
    set previous [[dict get $inputs $bit] getNet]
    set index 0
    foreach flop $order {
      set inst [lindex $flop 0]
      foreach {pin net} [list SCD $previous SCE $scan_en] {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_link_${bit}_$index"]
      }
      set previous [$q getNet]
      incr index
    }
    set out [dict get $outputs $bit]
    release_output $out
    $out connect $previous
    puts $report [format "scan_in\[%d\] to scan_out\[%d\]  %-8s %6d flops  last %s" \
      $bit $bit $clock [llength $order] [[lindex $order end 0] getName]]
  }
  close $report
}
