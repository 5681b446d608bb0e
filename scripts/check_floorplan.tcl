source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr ::failures
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}
}

proc grow {box margin} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc near {a b {tolerance 0.01}} {
  expr {abs($a - $b) <= $tolerance}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Sinks of a net past buffers and inverters: iterms and bterms.
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The input port behind a pin, past buffers, inverters and the clock gates' CLK input.
proc source_port {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 40} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [source_port [$inst findITerm CLK] [expr {$depth + 1}]]
    }
    if {[is_buffer $inst]} {
      return [source_port [$inst findITerm A] [expr {$depth + 1}]]
    }
  }
  return ""
}

# SETUP
if {[catch {
  set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/$level/place/$level.def"}]
  if {![file exists $def]} {
    error "no placed layout at $def"
  }
  read_physical
  read_def $def
  set block [ord::get_db_block]
  set db [ord::get_db]
  set die [box_um [$block getDieArea]]
  lassign $die -> -> die_width die_height
  set row_height [microns [[$db findMaster sg13g2_inv_1] getHeight]]
  set site_width [microns [[$db findMaster sg13g2_fill_1] getWidth]]
  set channel [expr {$channel_sites * $site_width}]

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
} message]} {
  puts "FAIL setup: $message"
  exit 1
}

# CHECKS names the sections to run, for a routed layout whose fill cells and repairs the others do not expect.
proc run_check {name body} {
  if {[info exists ::env(CHECKS)] && $name ni $::env(CHECKS)} {
    puts "NOTE $name not run on this layout"
    return
  }
  if {[catch {uplevel #0 $body} problems]} {
    verdict $name [list "the check could not run: $problems"]
  } else {
    verdict $name $problems
  }
}

# OUTLINE
run_check outline {
  set problems {}
  if {$level eq "sfs_corr"} {
    set spine [spine_height $die_width $die_height $row_height $channel]
    set top_width [expr {2 * $die_width + $channel}]
    set top_height [expr {2 * $die_height + $spine}]
  } else {
    set partition [$db findMaster sfs_corr]
    set width [microns [$partition getWidth]]
    set height [microns [$partition getHeight]]
    set spine [spine_height $width $height $row_height $channel]
    set top_width [expr {2 * $width + $channel}]
    set top_height [expr {2 * $height + $spine}]
    if {![near $die_width $top_width] || ![near $die_height $top_height]} {
      lappend problems "die $die_width x $die_height um is not two partitions with spine and channel"
    }
  }
  set ratio [expr {$top_width / $top_height}]
  if {abs($ratio - $aspect_ratio) > 0.02} {
    lappend problems "the top's aspect ratio is [format %.3f $ratio], not $aspect_ratio"
  }
  if {$top_width * $top_height > $max_die_area} {
    lappend problems "the top's die is [format %.3f [expr {$top_width * $top_height / 1e6}]] mm2"
  }
  if {$channel > 40.0} {
    lappend problems "the channel is $channel um wide"
  }
  set problems
}

# UTILIZATION
run_check utilization {
  set problems {}
  set core [box_um [$block getCoreArea]]
  lassign $core x1 y1 x2 y2
  set free [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] mx1 my1 mx2 my2
    set free [expr {$free - (min($mx2, $x2) - max($mx1, $x1)) * (min($my2, $y2) - max($my1, $y1))}]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set used [expr {$area / $free}]
  puts "     utilization [format %.3f $used]"
  if {$utilization != 0.63} {
    lappend problems "the flow sizes the partition for $utilization, not 0.63"
  }
  if {$used > $max_placed_utilization} {
    lappend problems "[format %.3f $used] is over $max_placed_utilization"
  }
  if {$level eq "sfs_corr" && $used < $utilization - 0.03} {
    lappend problems "[format %.3f $used] is well under the target $utilization: the outline is too large"
  }
  set problems
}

# KEEP-OUTS
run_check keepouts {
  set problems {}
  set halo [expr {$level eq "sfs_corr" ? $macro_halo : $partition_halo}]
  set hard {}
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_um [$blockage getBBox]]
    } else {
      lappend hard [box_um [$blockage getBBox]]
    }
  }
  set zones {}
  foreach inst $macros {
    lappend zones [list [grow [box_um [$inst getBBox]] [expr {$halo - 0.01}]] [$inst getName]]
  }
  foreach box $hard {
    lappend zones [list $box "a hard blockage"]
  }
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach zone $zones {
      if {[overlaps $box [lindex $zone 0]]} {
        lappend problems "[$inst getName] lies in the keep-out of [lindex $zone 1]"
      }
    }
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set banded 0
    foreach box $soft {
      lassign $box bx1 by1 bx2 by2
      if {[$inst getOrient] eq "MX"} {
        set pin_band [expr {[near $by1 $y2] && [near $by2 [expr {$y2 + $pin_keepout}]]}]
      } else {
        set pin_band [expr {[near $by2 $y1] && [near $by1 [expr {$y1 - $pin_keepout}]]}]
      }
      if {[near $bx1 $x1] && [near $bx2 $x2] && $pin_band} {
        set banded 1
      }
    }
    if {!$banded} {
      lappend problems "[$inst getName] has no soft band along its pins"
    }
  }
  if {$level eq "sfs_corr"} {
    set pairs 0
    foreach first $macros {
      foreach second $macros {
        lassign [box_um [$first getBBox]] ax1 ay1 ax2 ay2
        lassign [box_um [$second getBBox]] bx1 by1 bx2 by2
        if {[near $bx1 [expr {$ax2 + $macro_gap}]] && $ay1 < $by2 && $by1 < $ay2} {
          incr pairs
        }
      }
    }
    set gaps [llength $hard]
    if {$pairs == 0 || $gaps < $pairs} {
      lappend problems "$gaps hard blockages for $pairs gaps between memories"
    }
  } else {
    set channel_left [expr {($die_width - $channel) / 2}]
    set covered 0
    foreach box $soft {
      lassign $box x1 y1 x2 y2
      if {[near $x1 $channel_left] && [near [expr {$x2 - $x1}] $channel]} {
        incr covered
      }
    }
    if {$covered != 2} {
      lappend problems "$covered of the 2 channel arms carry a soft blockage"
    }
  }
  set problems
}

# PIN SIDES
run_check pins {
  set problems {}
  set order {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
      }
    }
    if {[llength $boxes] == 0} {
      lappend problems "$name has no pin"
      continue
    }
    if {$supply} {
      set wanted [expr {$level eq "sfs_corr" ? "TopMetal1" : "TopMetal2"}]
      foreach box $boxes {
        if {[lindex $box 0] ne $wanted} {
          lappend problems "supply pin $name has a shape on [lindex $box 0]"
        }
      }
      continue
    }
    lassign [lindex $boxes 0] layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      lappend problems "$name is on $layer"
    }
    if {$level eq "sfs_corr"} {
      if {![near $y1 0]} {
        lappend problems "$name is not on the south edge"
      } elseif {$name eq "clk_sym" && abs($x - $die_width / 2) > 1.0} {
        lappend problems "clk_sym is at x = $x, not at the middle of the edge"
      } elseif {$x < $die_width / 2 - 1.0} {
        lappend problems "$name is in the outer half of the edge"
      }
    } else {
      if {![near $x1 0]} {
        lappend problems "$name is not on the west edge"
      } elseif {$y < $die_height / 2 - $spine / 2 || $y > $die_height / 2 + $spine / 2} {
        lappend problems "$name is outside the spine"
      }
      lappend order [list $y $name]
    }
  }
  if {$level eq "sfs_top"} {
    set placed [lmap pin [lsort -real -index 0 $order] {lindex $pin 1}]
    if {$placed ne [read_pin_order $flow_dir/sfs_top.pins]} {
      lappend problems "the west edge does not follow the pin list"
    }
  }
  set problems
}

# MACRO ORIENTATION
run_check macros {
  set problems {}
  if {$level eq "sfs_corr"} {
    set package [open $project_dir/rtl/sfs_pkg.sv]
    regexp {HYP_PER_PART\s*=\s*(\d+)} [read $package] -> hypotheses
    close $package
    # A memory's pins are on its south edge in R0 and its north edge in MX. Only a memory on the core's
    # south edge may face north, and only in the compact outline.
    set core_south [lindex [box_um [$block getCoreArea]] 1]
    set slices {}
    foreach inst $macros {
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      set orient [$inst getOrient]
      set on_south [near $y1 $core_south]
      if {$orient eq "MX" && $outline eq "compact" && $on_south} {
      } elseif {$orient ne "R0" || $on_south} {
        lappend problems "[$inst getName] is $orient at y = $y1, its pins do not face its logic"
      }
      if {![regexp {g_hyp\D{0,3}(\d+)} [$inst getName] -> index]} {
        lappend problems "[$inst getName] names no hypothesis"
        continue
      }
      dict lappend slices $index [list $x1 $y1 $x2 $y2 [[$inst getMaster] getName]]
    }
    if {[dict size $slices] != $hypotheses} {
      lappend problems "[dict size $slices] slices for HYP_PER_PART = $hypotheses"
    }
    set previous -1.0
    foreach index [lsort -integer [dict keys $slices]] {
      set boxes [dict get $slices $index]
      if {[llength $boxes] != 2} {
        lappend problems "slice $index holds [llength $boxes] memories"
        continue
      }
      lassign $boxes first second
      set lowest [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$lowest <= $previous} {
        lappend problems "slice $index is not north of slice [expr {$index - 1}]"
      }
      set previous [expr {max([lindex $first 1], [lindex $second 1])}]
      if {$outline eq "compact" && $index == 0} {
        foreach box $boxes {
          lassign $box x1 y1 x2 y2 master
          if {$master eq "RM_IHPSG13_2P_256x16_c2_bm_bist" && (![near $y1 $core_south] || $x2 > $die_width / 2)} {
            lappend problems "slice 0's delay memory is not in the outer half of the spine-facing edge"
          }
          if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && $die_width - $x2 < $least_passage} {
            lappend problems "slice 0's sum memory leaves [format %.2f [expr {$die_width - $x2}]] um of passage"
          }
        }
      } elseif {abs([lindex $first 3] - [lindex $second 3]) > $row_height} {
        lappend problems "the memories of slice $index are not in one row"
      }
    }
  } else {
    set partition [$db findMaster sfs_corr]
    set width [microns [$partition getWidth]]
    set height [microns [$partition getHeight]]
    foreach {name place} $partition_places {
      lassign $place orient side row
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name is missing"
        continue
      }
      set x [expr {$side eq "west" ? 0.0 : $width + $channel}]
      set y [expr {$row eq "south" ? 0.0 : $height + $spine}]
      lassign [box_um [$inst getBBox]] x1 y1
      if {[$inst getOrient] ne $orient || ![near $x1 $x] || ![near $y1 $y]} {
        lappend problems "$name is [$inst getOrient] at ($x1, $y1), not $orient at ($x, $y)"
      }
    }
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      if {$master ni $sram_masters} continue
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      if {[$inst getOrient] ne "R0"} {
        lappend problems "[$inst getName] is [$inst getOrient]"
      }
      if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && abs($x2 - $width) > 100.0} {
        lappend problems "the candidate table is not next to the channel"
      }
      if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && $x1 < $die_width / 2} {
        lappend problems "the header buffer is not in the east half"
      }
    }
  }
  set problems
}

# ROUTING LAYERS
run_check layers {
  set problems {}
  if {$signal_layers ne "Metal2-Metal5"} {
    lappend problems "the flow routes signals on $signal_layers"
  }
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} continue
    lassign [$grid getGridPatternX 0] -> -> x_step
    lassign [$grid getGridPatternY 0] -> -> y_step
    if {![near [microns $x_step] $track_pitch_x 0.001] || ![near [microns $y_step] $track_pitch_y 0.001]} {
      lappend problems "$layer tracks are [microns $x_step] x [microns $y_step]"
    }
  }
  set layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  if {$level eq "sfs_corr" && [dict exists $layers TopMetal2]} {
    lappend problems "the partition's grid uses TopMetal2"
  }
  foreach layer [expr {$level eq "sfs_corr" ? {Metal1 Metal5 TopMetal1} : {Metal1 TopMetal1 TopMetal2}}] {
    if {![dict exists $layers $layer]} {
      lappend problems "the grid has no $layer"
    }
  }
  set problems
}

# SCAN
run_check scan {
  set problems {}
  set scan_masters [dict values $scan_twins]
  set flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
      lappend problems "[$inst getName] is still a plain flop"
    }
    if {$master in $scan_masters} {
      dict set flops [$inst getName] 0
      if {[source_port [$inst findITerm SCE]] ne "scan_en"} {
        lappend problems "the scan enable of [$inst getName] does not come from scan_en"
      }
    }
  }
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set next {}
    foreach sink [sinks $net] {
      if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SCD"} {
        lappend next $sink
      }
    }
    if {[llength $next] == 0} continue
    incr chains
    set clocks {}
    set length 0
    set end ""
    while {$end eq ""} {
      if {[llength $next] != 1} {
        lappend problems "chain $bit branches or breaks after $length flops"
        break
      }
      set inst [[lindex $next 0] getInst]
      if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
        lappend problems "chain $bit meets [$inst getName] twice or a flop that is no scan flop"
        break
      }
      dict set flops [$inst getName] 1
      incr length
      dict set clocks [source_port [$inst findITerm CLK]] 1
      set q [[$inst findITerm Q] getNet]
      set next {}
      foreach sink [sinks $q] {
        if {[string match *dbBTerm* $sink]} {
          if {[regexp {^scan_out\[(\d+)\]$} [$sink getName] -> out]} {
            set end $out
          }
        } elseif {[[$sink getMTerm] getName] eq "SCD"} {
          lappend next $sink
        }
      }
      if {$end ne ""} {
        if {$end != $bit} {
          lappend problems "chain from scan_in\[$bit\] ends on scan_out\[$end\]"
        }
        if {[regexp $first_stage_pattern [$inst getName]]} {
          lappend problems "chain $bit ends on the synchronizer stage [$inst getName]"
        }
      }
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni $clock_ports} {
      lappend problems "chain $bit is clocked by [dict keys $clocks]"
    }
    puts "     chain $bit: $length flops on [dict keys $clocks]"
  }
  if {$chains != $scan_chain_count} {
    lappend problems "$chains chains, not $scan_chain_count"
  }
  set loose [llength [lmap {name seen} $flops {if {$seen} continue; set name}]]
  if {$loose > 0} {
    lappend problems "$loose scan flops are on no chain"
  }
  set problems
}

# ECO RESERVE
# The clusters of the specification's Floorplan section: their count and mix, inputs on their own tie cells,
# flops on a clock port's tree and on the chains (which the scan check traces), other outputs open, and no
# register farther from a cluster than the bound.
set spare_clusters {sfs_corr 35 sfs_top 30}
set spare_reach 200.0
# A metal-only change lists the spare cells that it put to use (SPARES_USED, a file of instance names). Each of
# them must have every input off its ties; every other spare cell stays as placed.
set spares_used {}
if {[info exists ::env(SPARES_USED)]} {
  set handle [open $::env(SPARES_USED)]
  set spares_used [lsort -unique [split [string trim [read $handle]]]]
  close $handle
  if {![llength $spares_used]} {
    error "$::env(SPARES_USED) lists no cell"
  }
}
run_check spares {
  set problems {}
  foreach name $spares_used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match $spare_prefix* $name]} {
      lappend problems "$name is listed as a used spare cell, and is none"
    }
  }
  set clusters {}
  set registers {}
  foreach inst $cells {
    if {[regexp "^${spare_prefix}(r\\d+c\\d+)_(.*)_\\d+$" [$inst getName] -> label kind]} {
      dict lappend clusters $label $inst
      continue
    }
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} {
      set box [$inst getBBox]
      lappend registers [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
    }
  }
  if {[dict size $clusters] != [dict get $spare_clusters $level]} {
    lappend problems "[dict size $clusters] spare clusters, not [dict get $spare_clusters $level]"
  }
  set expected {}
  dict for {master count} $spare_mix {
    dict set expected $master $count
  }
  set centres {}
  set used {}
  dict for {label insts} $clusters {
    set found {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $insts]}]
      set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $insts]}]
      if {[string match sg13g2_tie* $master]} {
        set output [lindex [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
        set loads [lmap iterm [[$output getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
        if {[llength $loads] > $spare_tie_fanout} {
          lappend problems "[$inst getName] drives [llength $loads] pins"
        }
        foreach load $loads {
          if {![string match $spare_prefix${label}_* [[$load getInst] getName]]} {
            lappend problems "[$inst getName] drives [[$load getInst] getName], outside its cluster"
          }
        }
        continue
      }
      dict incr found $master
      if {[$inst getName] in $spares_used} {
        dict lappend used $label [$inst getName]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
          set driver [lindex [lmap other [[$iterm getNet] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
          if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is used, and still on a tie"
          }
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL"} continue
          if {$master ni [dict values $scan_twins]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
              lappend problems "the output of [$inst getName] is not open"
            }
            continue
          }
          # A flop's output may reach only the next scan data pin or a scan output, through the chain's buffers.
          foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
              if {![string match scan_out* [$sink getName]]} {
                lappend problems "the output of [$inst getName] reaches the port [$sink getName]"
              }
            } elseif {[[$sink getMTerm] getName] ne "SCD"} {
              lappend problems "the output of [$inst getName] reaches [[$sink getInst] getName]"
            }
          }
          continue
        }
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend problems "[$inst getName]/$pin is open"
          continue
        }
        if {$pin in {SCD SCE}} continue
        if {$pin eq "CLK"} {
          if {[source_port $iterm] ni $clock_ports} {
            lappend problems "[$inst getName] is clocked from [source_port $iterm]"
          }
          continue
        }
        set tie ""
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set tie [[$driver getInst] getMaster]
          }
        }
        set want [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        if {$tie eq "" || [$tie getName] ne $want} {
          lappend problems "[$inst getName]/$pin is not on an $want"
        }
      }
    }
    if {[lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $expected]} {
      lappend problems "cluster $label holds $found"
    }
    lappend centres [list $x $y]
  }
  set reach 0.0
  set farthest ""
  foreach register $registers {
    lassign $register rx ry name
    set nearest ""
    foreach centre $centres {
      lassign $centre x y
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $reach} {
      set reach $nearest
      set farthest $name
    }
  }
  puts [format "     %d clusters, farthest register %s at %.1f um" [dict size $clusters] $farthest $reach]
  dict for {label names} $used {
    puts "     $label: [llength $names] cells used ([join [lsort $names] {, }])"
  }
  if {$reach > $spare_reach} {
    lappend problems [format "%s is %.1f um from the nearest spare cluster, over %.0f um" $farthest $reach $spare_reach]
  }
  set problems
}

puts [expr {$failures ? "FAIL: $failures checks failed" : "PASS: floorplan and scan of $level"}]
exit [expr {$failures ? 1 : 0}]
